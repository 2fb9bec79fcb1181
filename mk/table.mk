# Releases 1.7 and 1.8 of every delivered configuration: a slot hash that
# spreads compact tiles and thin boxes, windows that read the key banks only
# up to the first slot that the map finds free, and key writes in every bank
# that no window reads (the plan's sections Release 1.7 table changes and
# Release 1.8 table changes). vta-ecc takes the same changes on its key word.
# The bench patches add the compact tiles, thin boxes and walls, the one-bank,
# chain and group standard tiles, and the new hash to the reference model.
TABLE_RTL_PATCHES := table/hash_rtl.patch table/occupancy_rtl.patch table/bank_ports_rtl.patch table/hash_sum_rtl.patch
TABLE_ECC_RTL_PATCHES := table/hash_rtl.patch table/ecc_occupancy_rtl.patch table/ecc_bank_ports_rtl.patch table/hash_sum_rtl.patch
TABLE_TB_PATCHES := table/tiles_tb.patch table/hash_tb.patch table/map_check_tb.patch table/map_rows_tb.patch table/hash_sum_tb.patch table/dense_tiles_tb.patch table/box_tiles_tb.patch table/sparse_tiles_tb.patch table/claim_cases_tb.patch table/map_exact_tb.patch
# vta-ecc's own case of faulty words in two rows of one window
TABLE_ECC_TB_PATCHES := table/ecc_tb.patch table/ecc_queue_tb.patch

# setup repair after the clock tree changes only the cells of failing paths,
# as vta-ecc's does since release 1.6
TABLE_REPAIR_SETTINGS = HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS) $(REPAIR_FAILING_ONLY_ARGS)"
# Setup repair on placement wires sizes first and buffers only the ends that
# still miss, at 1,140 ps. The 937.5 MHz grade keeps the full repair, whose
# buffers it needs at 1,066 ps.
TABLE_SIZING_FIRST := PLACE_REPAIR_SIZING_FIRST=1
