# Not yet used: the flow ends before routing. Once a routed database
# stands, an ECO round starts from it, reads the extracted parasitics of
# sign-off, makes its edits, and routes only what changed.
read_db $::env(BUILD_DIR)/route.odb
source flow/teignmouth_hdr/setup.tcl
read_sdc $main_sdc
