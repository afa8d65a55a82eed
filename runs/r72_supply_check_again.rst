=========================================================
r72: supply check tried again on release 2.5's layout
=========================================================

Sign-off's ir check was run again alone on release 2.5's final layout
(final DEF eac82ea3, run r68's), at commit ae5c059 with sign-off 1.6d::

    signoff run signoff/teignmouth_hdr_165.toml --only ir --out build/so_ir71

It passed its three items in 508 seconds (8 min 29 s), static, with the
four tap pins of each net as its sources::

    drop/VDD_AON  0.24167 % (at most 1.6), 2.9 mV at u_aon.u_frame_ctrl._065_ (7.465, 41.915)
    drop/VDD_HDR  0.93042 % (at most 1.6), 11.2 mV at load_slew97518 (1121.35, 1221.22)
    drop/VSS      0.90117 % (at most 1.6), 10.8 mV at load_slew96592 (1125.96, 1209.22)

``scripts/check_supply.py`` read that run's current files with the DEF and
failed as before, on the ``supply_check`` row's figures::

    VDD_HDR  Metal1      547069     1.746 mA/um    174.6 %   125  ... on 0.17 um cell supply pin
    VDD_HDR  19087 Metal1 nodes where the rows leave more current than the largest cell draws (71 uA), up to 403 uA
    VSS      Metal1      551925     1.832 mA/um    183.2 %   157  ... on 0.17 um cell supply pin
    VSS      TopMetal1    17948    16.806 mA/um    112.0 %     1  (2016.7200, 438.4800) to (2021.7600, 438.4800) on 2.94 um via metal
    VSS      17123 Metal1 nodes where the rows leave more current than the largest cell draws (71 uA), up to 425 uA

The rail bound gave the same figures as run r68: followpins at most
46.7% (VSS) and cell supply pins 27.3% (VDD_HDR) at the workload's power.
The row stays, with this run added to its list of tries.
