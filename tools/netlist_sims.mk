# How the netlist simulations call the simulator (poppy). The scripts fill
# in {include}, {sources}, {top} and {plusargs}, and judge a run by its exit
# status, which is non-zero after $error, and by the bench's RESULT line.

NETLIST_SIM_THREADS ?= 2
NETLIST_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
NETLIST_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The cells run without their specify blocks, as zero-delay logic. The SRAM
# model needs FUNCTIONAL, because its timed branch reads copies of its pins
# that only timing checks would drive.
NETLIST_SIM = poppy sim --threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS) \
    -nospecify +define+FUNCTIONAL \
    -v $(NETLIST_CELL_MODELS)/sg13g2_udp.v -v $(NETLIST_CELL_MODELS)/sg13g2_stdcell.v \
    $(NETLIST_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(NETLIST_SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    +incdir+{include} {sources} --top {top} {plusargs}
export NETLIST_SIM

# The RTL checks with a monitor bound into the design run the same way,
# with the kit's models for the cells that the RTL instantiates.
# $(1): file list, $(2): top, $(3): plusargs
rtl_check_sim = poppy sim --threads 1 --build-threads $(NETLIST_SIM_THREADS) -nospecify +define+FUNCTIONAL \
    -v $(NETLIST_CELL_MODELS)/sg13g2_udp.v -v $(NETLIST_CELL_MODELS)/sg13g2_stdcell.v \
    $(NETLIST_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(NETLIST_SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    -f $(1) --top $(2) $(3)
