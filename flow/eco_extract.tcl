# Routed-wire extraction for the ECO

# The extraction reorders the wires of the database that it reads and drops the
# router's minimum-area patches, so it runs on a copy in a session of its own.
read_db $::env(ECO_DB)
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(RESULTS_DIR)/5_eco.$corner.spef
}
