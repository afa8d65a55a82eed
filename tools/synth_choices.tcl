# Release 2.3's synthesis, run again with its record of how each operator
# was built and which polarity each register took (report_choices), for
# the synthesis of an ECO's patched RTL to build them alike. The Makefile
# holds its netlist to release 2.3's byte for byte.
source tools/synth.tcl
report_choices > $env(SYNTH_CHOICES)
