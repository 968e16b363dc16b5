# ============================================================================
# MERGE ECO
# ============================================================================

# PATCHED SOURCES
# The lane ECO's include gives the patched copy under build/eco/src. Without it, the same rule stands here.
ifeq ($(wildcard eco/prs_lane.mk),)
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
endif

# PATCHED MERGE SYNTHESIS
# The base's script, constraints and settings on the patched copy.
ECO_MERGE = build/eco/prs_merge
ECO_RTL_prs_merge = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_prs_merge))

.PHONY: eco-prs_merge-synth
eco-prs_merge-synth: $(ECO_MERGE)/synth.v

$(ECO_MERGE)/stamps/synth.sha: $(ECO_SRC)/.applied FORCE
	$(call refresh_stamp,$(ECO_RTL_prs_merge) constraints/prs_merge.sdc tools/synth.tcl tools/tools.mk)

$(ECO_MERGE)/synth.v: $(ECO_MERGE)/stamps/synth.sha
	@mkdir -p $(ECO_MERGE)
	$(call synthesize,prs_merge,$(ECO_MERGE),constraints/prs_merge.sdc,,$(ECO_RTL_prs_merge))
	@grep -E '^(cells|registers|area|worst slack)' $(ECO_MERGE)/synth.log

# BASE UNCHANGED
# Every stamp of the base merge is refreshed with its outputs taken as current, so that nothing is rebuilt.
# A stamp whose inputs changed fails the target, and the saved stamps are put back so that the base's
# database is not taken for stale.
ECO_BASE_STAMPS = $(foreach stage,synth floorplan place_gp place cts grt route final views,build/prs_merge/stamps/$(stage).sha)
ECO_BASE_OUTPUTS = $(foreach output,synth.v floorplan.def place_gp.def place.def cts.def grt.def route.def final.def,build/prs_merge/$(output))

.PHONY: eco-prs_merge-base-check
eco-prs_merge-base-check:
	@mkdir -p $(ECO_MERGE)/base_stamps
	@cp -a $(ECO_BASE_STAMPS) $(ECO_MERGE)/base_stamps/
	@$(MAKE) --no-print-directory $(addprefix -o ,$(ECO_BASE_OUTPUTS)) $(ECO_BASE_STAMPS) > $(ECO_MERGE)/base_check.log 2>&1 \
	  || { tail -20 $(ECO_MERGE)/base_check.log; exit 1; }
	@if grep 'inputs changed' $(ECO_MERGE)/base_check.log; then \
	  cp -a $(ECO_MERGE)/base_stamps/*.sha build/prs_merge/stamps/; \
	  echo "eco-prs_merge-base-check: FAIL, the base merge would be rebuilt"; exit 1; \
	fi
	@echo "eco-prs_merge-base-check: PASS, $(words $(ECO_BASE_STAMPS)) stamps of the base merge unchanged"
