# ============================================================================
# abstract.tcl   sector LEF abstract for the top level
# ============================================================================

source flow/views.tcl
read_db $::env(INPUT_DB)

write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$::env(DESIGN).lef
