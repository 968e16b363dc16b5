# ============================================================================
# ECO SOURCES
# ============================================================================

# $(call eco_config,STEM): a level's flow configuration. A derivative's also reads its further files and the
# four-level ones of its module (derivative_config).
eco_config = $(strip flow/$(1)/config.mk $(call derivative_config,$(1)))
derivative_config = $(if $(MODULE_$(call level,$(1))),$(filter-out flow/$(1)/config.mk flow/$(call level,$(1))/config.mk,\
  $(sort $(wildcard flow/$(call level,$(1))/*.mk flow/$(1)/*.mk))) $(call base_configs,$(1)))

# PATCHED SOURCES
# Copies of rtl/, tb/ and doc/ under build/eco/src with every ECO patch applied in sorted order, lane
# before merge. The rules of both ECOs read this one copy.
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

# ECO PARTITION VIEWS
# Made as the base's views are: one session a corner from the routed ECO database, each timed on the SPEF
# of the ECO's own whole sign-off run at that corner and at the base's clock transition, since the top's
# layout is the base's. A sign-off run of another layout is refused.

# $(call eco_views_stamp,LEVEL)
define eco_views_stamp
@for file in build/signoff/$(1)_eco/layout/final.def \
  $(foreach pair,$(VIEW_CORNERS),build/signoff/$(1)_eco/parasitics/$(lastword $(subst :, ,$(pair))).spef); do \
  [ -f $$file ] || { echo "views $(1) ECO: missing $$file, run eco-$(1)-signoff first"; exit 1; }; done
@cmp -s build/signoff/$(1)_eco/layout/final.def build/eco/$(1)/final.def \
  || { echo "views $(1) ECO: the sign-off run in build/signoff/$(1)_eco is of another layout than build/eco/$(1)/final.def"; exit 1; }
$(call refresh_stamp,build/eco/$(1)/final.def $(call level_sdc,$(1)) $(call eco_config,$(1)) flow/outline.mk tools/tools.mk \
  flow/write_views.tcl $(VIEW_TIMING) build/signoff/$(1)_eco/parasitics/*.spef,VIEW_CLOCK_SLEW=$(VIEW_CLOCK_SLEW_$(1)))
endef

# $(call eco_views,LEVEL,FLOW)
define eco_views
@mkdir -p build/eco/$(1)/views
for pair in $(VIEW_CORNERS); do \
  corner=$${pair%:*}; \
  VIEW_SOURCE=6_final VIEW_DIR=$(CURDIR)/build/eco/$(1)/views \
    VIEW_SPEF=$(CURDIR)/build/signoff/$(1)_eco/parasitics/$${pair#*:}.spef VIEW_CLOCK_SLEW='$(VIEW_CLOCK_SLEW_$(1))' \
    $(2) FLOW_VARIANT=eco CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
    > build/eco/$(1)/views_$$corner.log 2>&1 || { tail -20 build/eco/$(1)/views_$$corner.log; exit 1; }; \
  ! grep -E 'not found|\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*spef' build/eco/$(1)/views_$$corner.log \
    || { echo "views $(1) ECO: the parasitics do not fit the layout (views_$$corner.log)"; exit 1; }; \
done
ls build/eco/$(1)/views/*.lef build/eco/$(1)/views/*.lib > $@
endef
