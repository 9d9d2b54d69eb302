# deliberate test fault: the slow-corner model as write_timing_model gives it from the block's own
# delays, which leaves out the derates of func.sdc
foreach file $::env(SLOW_LIB_FILES) { read_liberty $file }
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final_slow.spef
set ::clock_tree_built 1
read_sdc $::env(OBJECTS_DIR)/func_model_ss.sdc
write_timing_model -library_name rebinner_ss -cell_name rebinner $::env(BAD_LIB)
