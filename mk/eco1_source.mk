# -----------------------------------------------------------------------------
# eco1_source.mk : patched copy of the sources for release 1.1
# -----------------------------------------------------------------------------
# Release 1.0's RTL, testbench, reference model, memory models and documents
# stay as they are. The functional change of release 1.1 is a set of patches
# in eco/, applied here to a copy under the build folder, and the ECO's
# design description (eco/rmc_slice_eco1.json) names the files of that copy.
# The copy's includes name files of the copy, since a path in an include is
# read from the project's root.

ECO1_BUILD   := $(BUILD)/rmc_slice_eco1
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_DIRS    := rtl tb model sim doc
ECO1_PATCHES := eco/rtl.patch eco/rtl_blocked.patch eco/model.patch eco/tb.patch eco/doc.patch
ECO1_STAMP   := $(ECO1_SRC)/.sources.sha

.PHONY: eco1-source eco1-always
eco1-always:

# checksums of every copied file and patch; the copy is made again only when they change
$(ECO1_STAMP).new: eco1-always
	@mkdir -p $(ECO1_SRC)
	@{ find $(ECO1_DIRS) -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(wildcard $(ECO1_PATCHES)); } > $@

$(ECO1_STAMP): $(ECO1_STAMP).new
	@if cmp -s $< $@; then rm -f $<; touch -r $@ $@; else \
	  missing=$$(for patch in $(ECO1_PATCHES); do test -f $$patch || echo $$patch; done); \
	  if [ -n "$$missing" ]; then echo "eco1-source: missing $$missing"; exit 1; fi; \
	  find $(ECO1_SRC) -mindepth 1 -maxdepth 1 ! -name $(notdir $<) -exec rm -rf {} +; \
	  cp -r $(ECO1_DIRS) $(ECO1_SRC)/; \
	  for patch in $(ECO1_PATCHES); do \
	    test -s $$patch || continue; \
	    patch -s -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || { echo "eco1-source: $$patch does not apply"; exit 1; }; \
	  done; \
	  sed -i 's#`include "\(model\|tb\)/#`include "$(ECO1_SRC)/\1/#' $(ECO1_SRC)/tb/*.sv $(ECO1_SRC)/tb/*.svh; \
	  mv -f $< $@; echo "eco1-source: $(ECO1_SRC) patched"; fi

eco1-source: $(ECO1_STAMP)
