# Synthesis of an ECO's patched RTL by release 2.3's script, with the
# operators and registers built as release 2.3's record of choices tells
# (synthesize -like), so that its netlist stays close to the one that the
# layout grew from and sign-off's equiv can pair the two. The record of
# this run's own choices is written beside it.
rename synthesize ::synthesize_as_written
proc synthesize {args} {
    ::synthesize_as_written {*}$args -like $::env(SYNTH_LIKE)
}
source tools/synth.tcl
report_choices > $env(SYNTH_CHOICES)
