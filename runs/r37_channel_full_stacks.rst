=====================================
r37: full rail stacks in the channels
=====================================

Run r36 put 0.5 to 1.8 mV of VSS drop in slot 4's channel into the
narrowed rail stacks (five cuts a level, 18 ohm). This run tried the
first remedy that r28 had left open for the channels: a net with one
strap over a pin channel keeps pdngen's full stack (ten cuts a level,
9 ohm) under that strap on every rail of the channel, and all other
nets keep the narrowed ones.

We built the layout with ``make final PNR_THREADS=4`` from r36's
synthesized netlist, in a build folder of its own, and ran ``signoff run
signoff/teignmouth_hdr_165.toml --only power,ir`` and
``scripts/check_supply.py`` on it. Eleven channel and net pairs counted
as holding one strap (a strap with at least 4 um inside the channel's
5 um clearance), five more than the six that have no Metal5.

Results
=======

========================================  ==========  ==========
figure                                    r36         r37
========================================  ==========  ==========
VSS drop, workload power (mV)             15.64       14.8
VSS at 1.25 times (share 1.49%)           1.629%      1.543%
VDD_HDR drop, workload power (mV)         12.30       11.8
VDD_HDR at 1.25 times (share 1.39%)       1.282%      1.229%
followpin rail bound, VSS                 58.5%       42.4%
global-route overflow (tracks)            4,124       5,579
overflow in pin channels                  1,755       2,995
Metal2 overflow                           2,435       3,380
router violations after the ECO rounds    0           0
flow's setup and hold after the ECO       +0.096      +0.310
(slow setup in ns; r36 is sign-off's)     / +0.075    / +0.086
========================================  ==========  ==========

The worst VSS pin moved to ``sram_pin_buffer85821`` at
(1451.22, 1217.46), still in slot 4's channel. The full stacks took
0.8 mV off VSS, 1.2 mV short of the share, and cost 1,240 tracks of
global-route overflow in the pin channels, where each one blocks four
more Metal2 and Metal4 tracks along the whole channel. The followpin
bound fell to 42.4% because the placement moved (the hot stretch of r36,
under slot 2's channel, is gone), not because of the stacks, which stand
only inside the channels.

The layout was not kept. The next run (r38) takes the Metal5 pieces of
r36's probe in place of the full stacks. DRC, LVS and timing sign-off
were not run on this layout.
