source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# DESIGN
set ::clock_tree_built 1
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(INPUT_DIR)/final.odb

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/mendon.spef
read_spef $results/mendon.spef

# CONSTRAINTS
# The written SDC names the reference register of the port budgets, so it
# needs no budget script at the top level.
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
write_sdc $results/mendon_func.sdc

# ABSTRACT AND NETLIST
write_abstract_lef $results/mendon.lef
write_verilog $results/mendon.v
