# -----------------------------------------------------------------------------
# change_source.mk : patched copy of the sources for a functional change
# -----------------------------------------------------------------------------
# A functional change of a released layout is made as an ECO. The RTL, bench,
# reference model and documents of the release stay as they are, and the
# change is a set of patches in eco/CHANGE/, applied in name order to a copy
# under the build folder. eco/CHANGE/design.json is the change's design
# description and names the files of that copy, and its sign-off
# configuration is signoff/rmc_slice_CHANGE.toml. The copy's includes name
# files of the copy, since a path in an include is read from the project's
# root.

CHANGE         ?=

# A change made in metal alone says so in eco/CHANGE/change.mk (CHANGE_METAL = 1).
-include eco/$(CHANGE)/change.mk
CHANGE_BUILD   := $(BUILD)/rmc_slice_$(CHANGE)
CHANGE_SRC     := $(CHANGE_BUILD)/src
CHANGE_DIRS    := rtl tb model sim doc
CHANGE_PATCHES  = $(sort $(wildcard eco/$(CHANGE)/*.patch))
CHANGE_STAMP   := $(CHANGE_SRC)/.sources.sha

.PHONY: change-source change-always change-defined
change-always:

change-defined:
	@if [ -z "$(CHANGE)" ]; then echo "change: no change is named (make ... CHANGE=NAME, with patches in eco/NAME/)"; exit 1; fi
	@if [ -z "$(CHANGE_PATCHES)" ]; then echo "change: eco/$(CHANGE)/ holds no patch"; exit 1; fi

# checksums of every copied file and patch; the copy is made again only when they change
$(CHANGE_STAMP).new: change-defined change-always
	@mkdir -p $(CHANGE_SRC)
	@{ find $(CHANGE_DIRS) -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(CHANGE_PATCHES); } > $@

$(CHANGE_STAMP): $(CHANGE_STAMP).new
	@if cmp -s $< $@; then rm -f $<; touch -r $@ $@; else \
	  find $(CHANGE_SRC) -mindepth 1 -maxdepth 1 ! -name $(notdir $<) -exec rm -rf {} +; \
	  cp -r $(CHANGE_DIRS) $(CHANGE_SRC)/; \
	  for patch in $(CHANGE_PATCHES); do \
	    patch -s -p1 -d $(CHANGE_SRC) --no-backup-if-mismatch < $$patch || { echo "change-source: $$patch does not apply"; exit 1; }; \
	  done; \
	  sed -i 's#`include "\(model\|tb\)/#`include "$(CHANGE_SRC)/\1/#' $(CHANGE_SRC)/tb/*.sv $(CHANGE_SRC)/tb/*.svh; \
	  mv -f $< $@; echo "change-source: $(CHANGE_SRC) patched"; fi

change-source: $(CHANGE_STAMP)
