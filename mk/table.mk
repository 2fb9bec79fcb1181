# Releases 1.7 to 1.9: a slot hash that spreads compact tiles and thin
# boxes, windows that read the key banks only up to the first slot that the
# map finds free, and key writes in every bank that no window reads, in
# every delivered configuration, and in release 1.9 a drain that reads and
# clears a row in one cycle and passes the groups that the map leaves clear
# (the plan's sections Release 1.7 table changes, Release 1.8 table changes
# and Release 1.9 drain). vta-ecc takes the changes of releases 1.7 and 1.8
# on its key word.
# The bench patches add the compact tiles, thin boxes and walls, the one-bank,
# chain, group, sparse and packed standard tiles, and the new hash to the
# reference model.
TABLE_RTL_PATCHES := table/hash_rtl.patch table/occupancy_rtl.patch table/bank_ports_rtl.patch table/hash_sum_rtl.patch
# Release 1.9's drain, for the 800 MHz and 937.5 MHz grades, whose IFB_DEPTH
# may be 4 to 7. vta-lite and vta-ecc, built only at depths 4 and 7, keep
# release 1.8's drain. The bench patch holds the map's unit check with the
# map cleared at the end of the drain.
TABLE_DRAIN_RTL_PATCHES := table/drain_pass_rtl.patch
TABLE_DRAIN_TB_PATCHES := table/drain_pass_tb.patch
TABLE_ECC_RTL_PATCHES := table/hash_rtl.patch table/ecc_occupancy_rtl.patch table/ecc_bank_ports_rtl.patch table/hash_sum_rtl.patch
TABLE_TB_PATCHES := table/tiles_tb.patch table/hash_tb.patch table/map_check_tb.patch table/map_rows_tb.patch table/hash_sum_tb.patch table/dense_tiles_tb.patch table/box_tiles_tb.patch table/sparse_tiles_tb.patch table/claim_cases_tb.patch table/map_exact_tb.patch \
  table/packed_tiles_tb.patch
# vta-ecc's own case of faulty words in two rows of one window
TABLE_ECC_TB_PATCHES := table/ecc_tb.patch table/ecc_queue_tb.patch

# setup repair after the clock tree changes only the cells of failing paths,
# as vta-ecc's does since release 1.6
TABLE_REPAIR_SETTINGS = HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS) $(REPAIR_FAILING_ONLY_ARGS)"
# Setup repair on placement wires sizes first and buffers only the ends that
# still miss, at 1,140 ps. The 937.5 MHz grade keeps the full repair, whose
# buffers it needs at 1,066 ps.
TABLE_SIZING_FIRST := PLACE_REPAIR_SIZING_FIRST=1

# The workload run on copies of the 800 MHz grade's sources built with
# IFB_DEPTH 5 and 6, which no product uses. The bench holds every tile of
# the run to 2,000 cycles at these depths as at 7.
TABLE_DEPTHS := 5 6
TABLE_DEPTH_SOURCES ?= $(SPARE_DIR)/src
TABLE_DEPTH_DIR ?= $(BUILD)/table_depths
TABLE_DEPTH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: table-depths table-depths-run

table-depths: spare-sources
	$(MAKE) --no-print-directory table-depths-run

table-depths-run:
	@failed=""; for depth in $(TABLE_DEPTHS); do \
	  dir=$(TABLE_DEPTH_DIR)/$$depth; \
	  rm -rf $$dir/src; mkdir -p $$dir; cp -r $(TABLE_DEPTH_SOURCES) $$dir/src; \
	  sed -i "s/^  parameter int IFB_DEPTH = 7$$/  parameter int IFB_DEPTH = $$depth/" $$dir/src/rtl/vta.sv; \
	  grep -q "^  parameter int IFB_DEPTH = $$depth$$" $$dir/src/rtl/vta.sv \
	    || { echo "table-depths: rtl/vta.sv of $(TABLE_DEPTH_SOURCES) has no IFB_DEPTH default of 7"; exit 1; }; \
	  echo "IFB_DEPTH $$depth"; \
	  $(MAKE) --no-print-directory bench-run BENCH_DIR=$$dir/bench \
	    BENCH_RTL="$(addprefix $$dir/src/,$(TABLE_DEPTH_RTL))" \
	    BENCH_SOURCES="$(addprefix $$dir/src/,$(BENCH_SOURCES))" \
	    BENCH_MODELS="$$dir/bench/fakeram7_256x32.v $$dir/bench/fakeram7_256x256.v $(addprefix $$dir/src/,$(filter tb/%,$(BENCH_MODELS)))" \
	    BENCH_RUNS="test=workload" || failed="$$failed $$depth"; \
	done; \
	[ -z "$$failed" ] || { echo "table-depths: the workload run fails at IFB_DEPTH$$failed"; exit 1; }
