# Patched sources of the engineering changes

ifndef PATCHED_SOURCES_MK
PATCHED_SOURCES_MK := 1

# Patched sources: the released RTL and bench with an engineering change's patches, in a copy
# The copy is built apart and then synchronized by content, so files that did not change keep their dates and
# runs that read the copy meanwhile see whole files. $(1) copy, $(2) patches in order
define patched_sources
	rm -rf $(1).$$$$ && mkdir -p $(1).$$$$ $(1) && cp -r rtl tb $(1).$$$$/ && \
	for patch in $(2); do patch -d $(1).$$$$ -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done && \
	rsync -a --checksum --delete $(1).$$$$/ $(1)/ && rm -rf $(1).$$$$
	@echo "sources: $(1) from rtl/ and tb/ with $(2)"
endef

# Engineering change 1 alone (releases 1.2 and 1.3)
ECO1_SRC := build/eco1/src
ECO1_PATCHES := $(wildcard eco/change1_*.patch)

# Engineering change 2 on top of change 1: the sources of every build from release 1.4 on
ECO2_SRC := build/eco2/src
ECO2_PATCHES := $(wildcard eco/change1_*.patch) $(wildcard eco/change2_*.patch)

.PHONY: eco1-sources eco2-sources
eco1-sources:
	$(call patched_sources,$(ECO1_SRC),$(ECO1_PATCHES))

eco2-sources:
	$(call patched_sources,$(ECO2_SRC),$(ECO2_PATCHES))

# A file of the change 2 copy is made by making the whole copy
$(ECO2_SRC)/rtl/%.sv $(ECO2_SRC)/tb/%.sv: $(ECO2_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	$(call patched_sources,$(ECO2_SRC),$(ECO2_PATCHES))

endif
