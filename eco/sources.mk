# ============================================================================
# ECO SOURCES
# ============================================================================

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
