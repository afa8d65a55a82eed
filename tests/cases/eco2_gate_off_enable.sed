# ECO 2 with the input gate's other input on the configuration reset
# instead of the input gates' enable tree
/ spare_strip_s04_and0 (/,/;/s/\.B([^)]*)/.B(eco2_config_reset_n)/
