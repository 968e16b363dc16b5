# ============================================================================
# LANE ECO
# ============================================================================

# PATCHED SOURCES
# Copies of rtl/, tb/ and doc/ under build/eco/src with every ECO patch applied in sorted order, lane
# before merge. Both engineers' rules read this one copy.
ECO_SRC = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*/*.patch))

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/.applied

build/eco/stamps/sources.sha: FORCE
	$(call refresh_stamp,$(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/* doc/*.rst)) $(ECO_PATCHES))

$(ECO_SRC)/.applied: build/eco/stamps/sources.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb doc $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --batch --forward --quiet < $$patch || exit 1; done
	touch $@

# PATCHED LANE SYNTHESIS
# The base's script, constraints and settings on the patched copy.
ECO_LANE = build/eco/prs_lane
ECO_RTL_prs_lane = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_prs_lane))

.PHONY: eco-prs_lane-synth
eco-prs_lane-synth: $(ECO_LANE)/synth.v

$(ECO_LANE)/stamps/synth.sha: $(ECO_SRC)/.applied FORCE
	$(call refresh_stamp,$(ECO_RTL_prs_lane) constraints/prs_lane.sdc tools/synth.tcl tools/tools.mk)

$(ECO_LANE)/synth.v: $(ECO_LANE)/stamps/synth.sha
	@mkdir -p $(ECO_LANE)
	$(call synthesize,prs_lane,$(ECO_LANE),constraints/prs_lane.sdc,,$(ECO_RTL_prs_lane))
	@grep -E '^(cells|registers|area|worst slack)' $(ECO_LANE)/synth.log

# BASE UNCHANGED
# Each stamp of the base lane is refreshed alone, with its stage input taken as it is, and compared with
# the stamp before. A changed stamp means that make would rebuild the base from that stage on.
BASE_LANE_STAMPS = synth: floorplan:synth.v place_gp:floorplan.def place:place_gp.def cts:place.def \
  grt:cts.def route:grt.def final:route.def views:final.def

.PHONY: eco-prs_lane-base-check
eco-prs_lane-base-check:
	@rm -rf build/eco/base_stamps && mkdir -p build/eco && cp -r build/prs_lane/stamps build/eco/base_stamps
	@for pair in $(BASE_LANE_STAMPS); do \
	  stage=$${pair%%:*}; input=$${pair#*:}; \
	  $(MAKE) --no-print-directory $${input:+-o build/prs_lane/$$input} build/prs_lane/stamps/$$stage.sha || exit 1; \
	done
	@status=0; \
	for pair in $(BASE_LANE_STAMPS); do \
	  stamp=$${pair%%:*}.sha; \
	  if cmp -s build/eco/base_stamps/$$stamp build/prs_lane/stamps/$$stamp; then echo "base unchanged: $$stamp"; \
	  else echo "base changed: $$stamp"; status=1; fi; \
	done; \
	cp build/eco/base_stamps/*.sha build/prs_lane/stamps/; exit $$status
