=========================
teignmouth_hdr interface
=========================

The block takes a pixel stream with in-band configuration packets on its
west edge and gives the reconstructed stream on its east edge. All pixel,
packet and memory-test ports are on pix_clk. The power handshake runs
against pm_clk inside the block and is asynchronous at the pins.

Ports
=====

.. table:: Ports

   ============= ===== ====== ========== ================================================
   port          dir   width  clock      meaning
   ============= ===== ====== ========== ================================================
   pix_clk       in    1                 pixel clock, 150 MHz
   pix_rst_n     in    1      async      pix_clk reset, active low
   pm_clk        in    1                 power manager clock, 25 MHz
   pm_rst_n      in    1      async      pm_clk reset, active low
   pi_valid      in    1      pix_clk    a pixel pair or a packet is on pi_data
   pi_sof        in    1      pix_clk    with a pair: pair 0 of row 0
   pi_eol        in    1      pix_clk    with a pair: pair 1023 of a row
   pi_pkt        in    1      pix_clk    with pi_valid: pi_data is a packet
   pi_data       in    24     pix_clk    pair: pixel 0 (even column) in [11:0], pixel 1 in [23:12];
                                         packet: address in [23:16], data in [15:0]
   po_valid      out   1      pix_clk    a pixel pair is on po_data
   po_sof        out   1      pix_clk    pair 0 of output row 0
   po_eol        out   1      pix_clk    pair 1023 of an output row
   po_data       out   40     pix_clk    pixel 0 in [19:0], pixel 1 in [39:20]
   pm_hdr_req    in    1      async      power manager asks for HDR operation (level)
   pm_hdr_ack    out   1      pm_clk     switched domain up and in use (level)
   scan_en       in    1                 scan shift enable
   test_mode     in    1                 scan test mode, static during test
   scan_in       in    10                chains 0 to 7 switched pix_clk, 8 always-on pix_clk, 9 pm_clk
   scan_out      out   10                chain outputs, same order
   bist_start    in    1      async      rising edge requests a memory test
   bist_done     out   1      pix_clk    memory test finished (held)
   bist_fail     out   1      pix_clk    memory test found a fault (held, valid with bist_done)
   ============= ===== ====== ========== ================================================

po_valid, po_sof and po_eol are low and po_data is zero on every clock
without an output pair.

Packets
=======

A packet is one clock with pi_valid and pi_pkt high. pi_sof and pi_eol are
ignored on a packet. The register at the address takes the low bits of the
data at once, and the working copy that the pixels use takes the whole set
on the clock that takes the next pi_sof.

.. table:: Configuration registers

   ======= ============= ====== ======= =========================================================
   address name          bits   reset   meaning
   ======= ============= ====== ======= =========================================================
   0x00    RATIO0        8      1       exposure ratio of position 0 (even row, even column)
   0x01    RATIO1        8      1       position 1 (even row, odd column)
   0x02    RATIO2        8      1       position 2 (odd row, even column)
   0x03    RATIO3        8      1       position 3 (odd row, odd column)
   0x04    SAT_LEVEL     12     4095    a linear sample at or above it is saturated
   0x05    NOISE_LEVEL   12     0       a linear sample below it is in the noise floor
   0x06    KNEE1         12     4095    raw start of linearization segment 1
   0x07    KNEE2         12     4095    segment 2
   0x08    KNEE3         12     4095    segment 3
   0x09    BASE1         12     4095    linear value at KNEE1
   0x0A    BASE2         12     4095    linear value at KNEE2
   0x0B    BASE3         12     4095    linear value at KNEE3
   0x0C    SLOPE0        8      16      slope of segment 0, four fraction bits
   0x0D    SLOPE1        8      16      segment 1
   0x0E    SLOPE2        8      16      segment 2
   0x0F    SLOPE3        8      16      segment 3
   0x10    KERNEL_SCALE  8      16      gamma, four fraction bits
   0x11    REGULARIZER   16     64      lambda added to the tensor diagonal
   0x12    FRAME_ROWS    12     2048    rows per frame; taken as the even value clamped to 8..2048
   ======= ============= ====== ======= =========================================================
