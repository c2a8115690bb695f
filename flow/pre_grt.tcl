# Post-tree timing repair in per-corner modes

# The tree stage's session defines the divided clock only once the tree is
# built, and a generated clock created after the scenes exist gets no source
# path in every mode but the last. This session reads the post-tree
# constraints at load, so both modes time the divided clock, and the repair
# that the tree stage holds back runs here, on placement parasitics, before
# global routing.

estimate_parasitics -placement

# The platform bars the HB delay cells with the other *xp* cells.
if { $::env(HOLD_FREE_DELAY_CELLS) } {
  unset_dont_use [get_lib_cells */HB*]
}

# keep the database before the repair
corner_modes_report_generated "before repair"
write_db $::env(RESULTS_DIR)/5_0_before_repair.odb

# repair setup and hold
repair_timing_helper
corner_modes_report_generated "after repair"
detailed_placement
check_placement -verbose
