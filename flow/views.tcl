source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views_label.tcl]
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
# The abstract closes M1 to M7 over the core, which the block's own wiring
# fills, and keeps their exact shapes in the die margin, where the pins and
# the neighbours' spacing are. M8 and M9 keep every strap, so the top can
# join the grid and route between the straps.
write_abstract_lef -bloat_factor 0 -edge_detail $core_margin $results/mendon.lef
write_verilog $results/mendon.v

# LABELS
foreach view {mendon.lef mendon.v mendon_func.sdc} {
    label_view $results/$view [info script] $::env(INPUT_DIR)/final.odb
}
