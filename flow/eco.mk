# release 1.1: the command stores, a functional change after the freeze
# the patches in eco/ are applied to a copy of rtl/ and tb/, and the top is
# synthesized again from that copy and built in folders of its own with the
# same scripts, on the release floorplan; rtl/, tb/ and the frozen top's
# build stay as they are
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_CHECKS := $(ECO_DIR)/checks
ECO_TOP_DIR := build/pcc_top_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(ECO_DIR)/stamps/source.hash: FORCE $(wildcard rtl/*.v tb/*) $(ECO_PATCHES)
	$(call update_stamp,)
$(ECO_SOURCE)/patched: $(ECO_DIR)/stamps/source.hash
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

# the top of the release in its own folders, with the partition as built
ECO_MAKE = $(MAKE) --no-print-directory TOP_DIR=$(ECO_TOP_DIR) TOP_DESIGN=eco/design.json \
  TOP_ROUTE_IMAGE=runs/pcc_top_eco_route.png HANDOFF=$(ECO_DIR)/handoff HANDOFF_CHECK=$(ECO_DIR)/handoff_check \
  CHECKS=$(ECO_CHECKS) FLAT_DIR=$(ECO_DIR)/flat_timing PORT_SPLIT_DIR=$(ECO_DIR)/port_split \
  TOP_SIGNOFF=signoff/pcc_top_eco.toml TOP_SIGNOFF_AFTER=$(ECO_SOURCE)/patched TOP_CLOCK_SINK_GROUP_UM=25 TOP_FIX=1

.PHONY: eco-source eco-top-synth eco-top eco-signoff
eco-source: $(ECO_SOURCE)/patched
eco-top-synth: $(ECO_SOURCE)/patched
	+@$(ECO_MAKE) top-views top-synth

# the top is built beside the frozen top, and its sign-off waits for the
# frozen top's layout, the start that it compares the pins and outline with
eco-top: $(CHECKS)/eco_top_build.status
$(CHECKS)/eco_top_build.status: $(ECO_SOURCE)/patched $(call handoff_files,pcc_partition) FORCE
	@mkdir -p $(@D)
	+@$(call verdict,$(ECO_MAKE) top-final top-own-views,$@)
eco-signoff: $(CHECKS)/eco_top.status
$(CHECKS)/eco_top.status: $(CHECKS)/eco_top_build.status $(TOP_FINAL)/pcc_top.odb FORCE
	@mkdir -p $(@D)
	+@$(call verdict,$(ECO_MAKE) signoff-top,$@)
ALL_TARGETS += eco-top
