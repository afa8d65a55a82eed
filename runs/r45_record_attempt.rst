=============================================================
r45: whole sign-off of run r44's layout, the rtl check fails
=============================================================

``signoff run --record`` with sign-off 1.6d on run r44's layout (commit
8ce2c43's RTL and flow), 23 minutes 30 seconds on 8 cores, to write the
figures that the release run's record check compares. Every check passed
but two::

    ERROR rtl          0 of 1 items passed, 198 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/hdr_power_ctrl.sv:136: ERROR: syntax error, unexpected TOK_ID
    OPEN  mutants      1 of 2 items passed, 855 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=194.96 period_ns=6.06 setup_slack_ns=0.24529 hold_slack_ns=0.080197 ...
    SIGNOFF FAIL teignmouth_hdr_165 (not signed off): 27 passed; failed: rtl; open: mutants

The power goal passed at 194.96 mW in the window, and timing, IR, DRC,
LVS, equivalence and the netlist benches all passed.

Cause and fix
=============

The rtl check reads the RTL with its own synthesis and pairs its
registers with the netlist's. The sample buffer's entries were one
unpacked array, ``delay_entry[16]``, written by sixteen processes on
sixteen gated clocks, which that synthesis takes as a memory ($mem_v2)
with no cell behind it. Its fall-back reader does not take SystemVerilog
at all, hence the second message. Release 2.1's fifteen-stage shift,
written in one process, had been split into registers.

Each entry now keeps its 120 registers in its own generate block
(``g_delay_entry[N].entry_pair``), as the regression's samples do, and
the read multiplexer takes them through a packed wire array. The twelve
bench runs pass on the changed RTL, and the layout is built again (run
r47).

The mutant draw was as in the check of the functional groups alone on
the same RTL: 24 of 30 (survivors 0, 1, 2, 4, 15 and 19, each in logic
that release 1.1 already had) and 15 of 20 in the control draw, which
passes.
