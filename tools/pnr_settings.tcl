# laypnr's own settings, read after the constraints in every timed stage

# Repairs and reports aim at sign-off's reading of the timing, which ran
# 0.2 to 0.3 ns below laypnr's own at the slow corner. Sign-off times by
# the tables on extracted wires, without crosstalk: the default aim, which
# adds crosstalk and 4% on late data, read placement 2.4 ns short.
set_signoff_aim -plain

# The core has room (about 70% of the free area is cells), and repair
# stopped short of the margins at the default price of period in area.
set_opt_config -area_per_period 15

# At the ECO, hold repair by default also pads ends that already meet the
# margin: on the routed layout it put 1,328 buffers on 41 ends and moved
# 3,273 nets, which cost 0.34 ns of setup. Held to the ends that miss the
# margin it put in 42 and setup stayed at +0.313 ns.
set eco_hold_options {-hold_missed_only}
