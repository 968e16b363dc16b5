# ============================================================================
# ECO REVISION
# ============================================================================

# WHOLE SIGN-OFF
# Both ECOs on the base's routed partitions, their whole sign-off runs side by side on half the jobs
# each, the slack of the changed paths from those runs, their views, the ECO top's GDS, and the top's
# whole sign-off beside the views' comparison. A failing step stops only what depends on it, and the
# target fails if any step failed. The base's build is only read: the base checks come first and stop
# the target if make would remake any stage of the base, and every later make is told that the base's
# final layouts are current.
ECO_BASE_HELD = -o build/$(LANE)/final.def -o build/$(MERGE)/final.def

# The ECO views against the ECO partitions on their own sign-off parasitics, as views-compare judges the
# base's. The runs are keyed by module, as in CHECK_RUNS.
ECO_RUNS = $(call module,$(LANE)) build/signoff/$(LANE)_eco $(MERGE) build/signoff/$(MERGE)_eco

.PHONY: eco-views-compare
eco-views-compare: $(ECO_LANE)/views/list.txt $(ECO_MERGE)/views/list.txt
	$(MAKE) --no-print-directory views-compare COMPARE_VIEWS='build/eco/%/views' CHECK_RUNS="$(ECO_RUNS)" \
	  COMPARE_OUT=$(CHECKS)/views_eco

.PHONY: signoff-eco
signoff-eco:
	$(MAKE) -j1 eco-$(LANE)-base-check eco-prs_merge-base-check
	status=0; \
	$(MAKE) -j1 -k $(ECO_BASE_HELD) eco-$(LANE)-final eco-prs_merge-final || status=1; \
	$(MAKE) -j1 -k $(ECO_BASE_HELD) eco-$(LANE)-equivalence eco-prs_merge-equivalence eco-prs_merge-paths || status=1; \
	$(MAKE) -j2 -k $(ECO_BASE_HELD) eco-$(LANE)-signoff eco-prs_merge-signoff \
	  SIGNOFF_JOBS=$$(( $(SIGNOFF_JOBS) > 1 ? $(SIGNOFF_JOBS) / 2 : 1 )) || status=1; \
	$(MAKE) -j1 -k eco-$(LANE)-slack eco-prs_merge-slack || status=1; \
	$(MAKE) -j1 -k $(ECO_BASE_HELD) eco-$(LANE)-views eco-prs_merge-views eco-$(TOP)-gds || status=1; \
	$(MAKE) -j2 -k $(ECO_BASE_HELD) eco-$(TOP)-signoff eco-views-compare || status=1; \
	exit $$status

# OWN CHECKS
# Flat timing, the clock report and the SRAM power report on the ECO revision's sign-off runs, and the scan
# shift through every chain, with the ECO top on the ECO partitions, in a check folder of their own. The
# reset logic is checked on the base's RTL only.
ECO_CHECKS = build/checks$(VARIANT)/eco
ECO_CHECK_RUNS = $(ECO_RUNS) $(call module,$(TOP)) build/signoff/$(TOP)_eco

.PHONY: eco-checks
eco-checks:
	@status=0; for check in flat-timing clock-report sram-power; do \
	  $(MAKE) --no-print-directory $$check CHECK_RUNS="$(ECO_CHECK_RUNS)" CHECKS=$(ECO_CHECKS) || status=1; done; \
	$(MAKE) --no-print-directory eco-scan-sim || status=1; \
	exit $$status

# SCAN SHIFT
# The base's scan-sim on the ECO partitions' final databases and on the ECO top's copy of the base top's.
# The ECO top's database is written by eco-prs_top-gds (eco-prs_top5-gds for the derivative).
ECO_SCAN = CHECKS=$(ECO_CHECKS) SCAN_DB_$(LANE)=$(ECO_RESULTS)/6_final.odb SCAN_DB_$(MERGE)=$(ECO_MERGE_RESULTS)/6_final.odb \
  SCAN_DB_$(TOP)=$(ECO_TOP_RESULTS)/6_final.odb

.PHONY: eco-scan-sim eco-scan-sim-selftest
eco-scan-sim:
	$(MAKE) --no-print-directory scan-sim $(ECO_SCAN)

# The ECO lane with two links of chain 0 exchanged must fail.
eco-scan-sim-selftest:
	@mkdir -p $(ECO_CHECKS)/scan
	@if $(MAKE) --no-print-directory scan-sim-swapped $(ECO_SCAN) > $(ECO_CHECKS)/scan/selftest.log 2>&1; then \
	  echo "ECO scan shift selftest: FAIL, the swapped links passed"; exit 1; fi
	@grep -q 'the chain shows a delay' $(ECO_CHECKS)/scan/selftest.log \
	  || { echo "ECO scan shift selftest: FAIL, no failure of the shift itself"; tail -5 $(ECO_CHECKS)/scan/selftest.log; exit 1; }
	@grep -h '^swap\|^scan shift' $(ECO_CHECKS)/scan/selftest.log
	@echo "ECO scan shift selftest: pass, the swapped links were refused"
