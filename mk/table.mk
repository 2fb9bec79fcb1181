# Release 1.7 of every delivered configuration: a slot hash that spreads
# compact tiles, and probes whose first slot is empty issued without a
# window, so that their cycle writes the key banks (the plan's section
# Release 1.7 table changes). vta-ecc takes the same change on its key word.
# The bench patches add the compact tiles and the one-bank standard tiles,
# and the new hash to the reference model.
TABLE_RTL_PATCHES := table/hash_rtl.patch table/occupancy_rtl.patch table/bank_ports_rtl.patch
TABLE_ECC_RTL_PATCHES := table/hash_rtl.patch table/ecc_occupancy_rtl.patch table/ecc_bank_ports_rtl.patch
TABLE_TB_PATCHES := table/tiles_tb.patch table/hash_tb.patch table/map_check_tb.patch table/map_rows_tb.patch
# vta-ecc's own case of faulty words in two rows of one window
TABLE_ECC_TB_PATCHES := table/ecc_tb.patch table/ecc_queue_tb.patch

# setup repair after the clock tree changes only the cells of failing paths,
# as vta-ecc's does since release 1.6
TABLE_REPAIR_SETTINGS = HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS) $(REPAIR_FAILING_ONLY_ARGS)"
