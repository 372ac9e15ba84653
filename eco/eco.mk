# ============================================================================
# eco.mk  Release 1.2 saturation flag as an ECO on release 1.1
# ============================================================================

# The frozen design stays as it is in the checkout. The patches apply to a
# copy of it, whose synthesis uses the frozen settings, and the ECO itself
# is a set of scripted stages on release 1.1's final database in $(BUILD).

ECO_BUILD   := build/eco
ECO_SOURCE  := $(ECO_BUILD)/src
ECO_LAYOUT  := $(ECO_BUILD)/layout
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_COPIED  := Makefile design.json eco rtl model tb tests flow constraints scripts
ECO_CONFIG  := signoff/ddb_channel_saturated.toml

.PHONY: eco-source eco-synth

eco-source: $(ECO_SOURCE)/patched
eco-synth:  $(ECO_SOURCE)/build/flow/1_synth.v

$(ECO_STAMPS)/source.hash: FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call content_stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort),$(ECO_PATCHES))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The copy's cases come from its own case generator, so every run of the
# patched bench compares record bit 22.
$(ECO_SOURCE)/patched: $(ECO_STAMPS)/source.hash
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	find $(ECO_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	cd $(ECO_SOURCE) && $(PYTHON) model/gen_cases.py > gen_cases.log
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the copy
# ----------------------------------------------------------------------------

# The copy's own Makefile and flow settings, so the netlist is that of the
# frozen synthesis applied to the patched RTL
$(ECO_SOURCE)/build/flow/1_synth.v: $(ECO_SOURCE)/patched
	$(MAKE) -C $(ECO_SOURCE) --no-print-directory synth NUM_CORES=$(NUM_CORES)
