# COMPACT DERIVATIVE
# ulr_rx-compact is revision C's function (the eco2 source copy, eco/eco.mk) synthesized
# and laid out again on a smaller outline in build/compact. The released stages run
# unchanged, with the derivative's settings file read after flow/settings.tcl and its own
# macro and pin scripts, so that the released layouts keep their inputs.
COMPACT_FLOW   := build/compact/flow
COMPACT_CHECKS := build/checks/compact
COMPACT_RTL     = $$(ls build/eco2/src/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')
COMPACT_VARS    = FLOW_DIR=$(COMPACT_FLOW) FLOW_OVERLAY=flow/compact/settings.tcl \
  MACROS_TCL=flow/compact/macros.tcl PINS_TCL=flow/compact/pins.tcl RTL="$(COMPACT_RTL)"

.PHONY: compact compact_place compact_check compact_early signoff_compact compact_checks handoff_compact

compact: build/eco2/src/design.json
	$(MAKE) $(COMPACT_VARS) final

compact_place: build/eco2/src/design.json
	$(MAKE) $(COMPACT_VARS) place

compact_check: compact_place
	$(MAKE) $(COMPACT_VARS) check

compact_early: compact_place
	signoff run signoff/ulr_rx_compact.toml --early $(COMPACT_FLOW)/3_place.odb --out build/signoff/compact_early

# The derivative's sign-off run, then the own checks on its final database.
signoff_compact: compact
	@mkdir -p build/signoff
	@status=0; \
	signoff run signoff/ulr_rx_compact.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/compact \
	  > build/signoff/compact.log 2>&1 || status=1; \
	tail -n 1 build/signoff/compact.log; \
	$(MAKE) compact_checks || status=1; \
	exit $$status

compact_checks:
	@status=0; \
	scripts/xprop.sh build/eco2/src/rtl $(COMPACT_CHECKS)/xprop > /dev/null || status=1; \
	head -n 1 $(COMPACT_CHECKS)/xprop/report.txt; \
	python3 scripts/scan_shift.py $(COMPACT_FLOW)/6_final.odb --out $(COMPACT_CHECKS)/scan_shift > /dev/null || status=1; \
	head -n 1 $(COMPACT_CHECKS)/scan_shift/report.txt; \
	env FLOW_OVERLAY=flow/compact/settings.tcl DATABASE=$(COMPACT_FLOW)/6_final.odb OUT_DIR=$(COMPACT_CHECKS)/clock_tree \
	  $(OPENROAD) -no_init -exit scripts/clock_tree.tcl > /dev/null || status=1; \
	head -n 1 $(COMPACT_CHECKS)/clock_tree/report.txt; \
	env FLOW_OVERLAY=flow/compact/settings.tcl FLOW_DIR=$(COMPACT_FLOW) DATABASE=$(COMPACT_FLOW)/6_final.odb \
	  BENCH_LOG=build/signoff/compact/bench/run.test=workload.log OUT_DIR=$(COMPACT_CHECKS)/targets \
	  $(OPENROAD) -no_init -exit scripts/targets.tcl > /dev/null || status=1; \
	head -n 1 $(COMPACT_CHECKS)/targets/report.txt; \
	env FLOW_OVERLAY=flow/compact/settings.tcl FLOW_DIR=$(COMPACT_FLOW) CHECKPOINT=6_final \
	  $(OPENROAD) -no_init -exit scripts/check_scan.tcl > /dev/null || status=1; \
	tail -n 1 $(COMPACT_FLOW)/reports/check_scan.rpt; \
	exit $$status

# Views of the derivative, read back as the chip level reads them.
handoff_compact: compact
	$(MAKE) $(COMPACT_VARS) $(COMPACT_FLOW)/handoff/ulr_rx.lef
	$(KLAYOUT_PYTHON) scripts/handoff_check.py --handoff $(COMPACT_FLOW)/handoff --gds $(COMPACT_FLOW)/6_final.gds \
	  --map $(PLATFORM)/sg13g2.map --out $(COMPACT_CHECKS)/handoff --openroad $(OPENROAD) --sta $(STA) > /dev/null; \
	status=$$?; head -n 1 $(COMPACT_CHECKS)/handoff/report.txt; exit $$status
