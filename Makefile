LEVELS := ray_engine renderer
THREADS := 6
OPENROAD := env THREADS=$(THREADS) openroad -no_init -exit -threads $(THREADS)
STAMP := scripts/stamp.sh
KIT := build/kit.stamp

include $(foreach level,$(LEVELS),flow/settings/$(level).mk)

json = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2))

.PHONY: kit ci-flow FORCE
FORCE:

kit: $(KIT)

$(KIT): FORCE
	@$(STAMP) $@ scripts/setup_kit.sh $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram -- scripts/setup_kit.sh build/kit

# flow stages
# each stage is rerun when the content of its inputs changes, whatever their
# dates. A stage's inputs include the stamp of the stage before it.
FLOW_COMMON := flow/common.tcl flow/settings/common.tcl flow/settings/wire_rc.tcl
BACKEND := flow/settings/backend.tcl flow/repair.tcl

define level_rules
$(1)_rtl := $$(if $$(wildcard $$($(1)_design)),$$(call json,$$($(1)_design),files),$$($(1)_rtl_default))
$(1)_inc := $$(if $$(wildcard $$($(1)_design)),$$(call json,$$($(1)_design),inc))
$(1)_defines := $$(if $$(wildcard $$($(1)_design)),$$(call json,$$($(1)_design),defines))
$(1)_settings := flow/settings/common.tcl flow/settings/$(1).tcl flow/settings/$(1).mk
$(1)_sdc := $$(wildcard constraints/$(1).*.sdc)

.PHONY: synth-$(1) floorplan-$(1) scan-$(1) pdn-$(1) global_place-$(1) place-$(1) check-floorplan-$(1) clean-$(1)
synth-$(1): build/$(1)/synth.stamp
floorplan-$(1): build/$(1)/floorplan.stamp
scan-$(1): build/$(1)/scan.stamp
pdn-$(1): build/$(1)/pdn.stamp
global_place-$(1): build/$(1)/global_place.stamp
place-$(1): build/$(1)/place.stamp

build/$(1)/synth.stamp: $(KIT) FORCE
	@$(STAMP) $$@ $(KIT) flow/synth.tcl flow/abc.script $$($(1)_settings) $$(wildcard $$($(1)_design)) $$($(1)_rtl) -- \
	  env LEVEL=$(1) RTL_FILES="$$($(1)_rtl)" RTL_INCLUDES="$$($(1)_inc)" RTL_DEFINES="$$($(1)_defines)" \
	  yosys -q -l build/$(1)/synth.log -c flow/synth.tcl

build/$(1)/floorplan.stamp: build/$(1)/synth.stamp FORCE
	@$(STAMP) $$@ $$< flow/floorplan.tcl flow/floorplan_$(1).tcl $(FLOW_COMMON) $$($(1)_settings) $$($(1)_sdc) $$($(1)_floorplan_inputs) -- \
	  env LEVEL=$(1) $(OPENROAD) -log build/$(1)/floorplan.log flow/floorplan.tcl

build/$(1)/scan.stamp: build/$(1)/floorplan.stamp FORCE
	@$(STAMP) $$@ $$< flow/scan.tcl $(FLOW_COMMON) $$($(1)_settings) -- \
	  env LEVEL=$(1) $(OPENROAD) -log build/$(1)/scan.log flow/scan.tcl

build/$(1)/pdn.stamp: build/$(1)/scan.stamp FORCE
	@$(STAMP) $$@ $$< flow/pdn.tcl $(FLOW_COMMON) $$($(1)_settings) -- \
	  env LEVEL=$(1) $(OPENROAD) -log build/$(1)/pdn.log flow/pdn.tcl

build/$(1)/global_place.stamp: build/$(1)/pdn.stamp FORCE
	@$(STAMP) $$@ $$< flow/global_place.tcl $(FLOW_COMMON) flow/settings/backend.tcl $$($(1)_settings) $$($(1)_sdc) -- \
	  env LEVEL=$(1) $(OPENROAD) -log build/$(1)/global_place.log flow/global_place.tcl

build/$(1)/place.stamp: build/$(1)/global_place.stamp FORCE
	@$(STAMP) $$@ $$< flow/place.tcl $(FLOW_COMMON) $(BACKEND) $$($(1)_settings) $$($(1)_sdc) -- \
	  env LEVEL=$(1) $(OPENROAD) -log build/$(1)/place.log flow/place.tcl

# back end
# the final stage times each corner in a session of its own after the
# database, netlist and GDS are written
.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1)
cts-$(1): build/$(1)/cts.stamp
route-$(1): build/$(1)/route.stamp
eco-$(1): build/$(1)/eco.stamp
final-$(1): build/$(1)/final.stamp

build/$(1)/cts.stamp: build/$(1)/place.stamp FORCE
	@$(STAMP) $$@ $$< flow/cts.tcl $(FLOW_COMMON) $(BACKEND) $$($(1)_settings) $$($(1)_sdc) -- \
	  env LEVEL=$(1) $(OPENROAD) -log build/$(1)/cts.log flow/cts.tcl

build/$(1)/route.stamp: build/$(1)/cts.stamp FORCE
	@$(STAMP) $$@ $$< flow/route.tcl flow/antenna.tcl $(FLOW_COMMON) $(BACKEND) $$($(1)_settings) $$($(1)_sdc) -- \
	  env LEVEL=$(1) $(OPENROAD) -log build/$(1)/route.log flow/route.tcl

# The ECO stage repairs the routed database against each corner's
# extraction, routes again what it changed and repeats while no corner
# loses. The final stage starts from the best of its passes.
build/$(1)/eco.stamp: build/$(1)/route.stamp FORCE
	@$(STAMP) $$@ $$< flow/eco.tcl flow/eco_rule.tcl flow/clock_balance.tcl flow/antenna.tcl flow/settings/eco.tcl $(FLOW_COMMON) $(BACKEND) $$($(1)_settings) $$($(1)_sdc) -- \
	  env LEVEL=$(1) $(OPENROAD) -log build/$(1)/eco.log flow/eco.tcl

build/$(1)/final.stamp: build/$(1)/eco.stamp FORCE
	@$(STAMP) $$@ $$< flow/finish.tcl flow/antenna.tcl scripts/stream_gds.py $(FLOW_COMMON) $(BACKEND) $$($(1)_settings) $$($(1)_sdc) $$($(1)_final_inputs) -- \
	  sh -c 'env LEVEL=$(1) $(OPENROAD) -log build/$(1)/finish.log flow/finish.tcl || exit 1; \
	    for corner in slow typ fast; do \
	      env LEVEL=$(1) CORNER=$$$$corner $(OPENROAD) -log build/$(1)/final_$$$$corner.log flow/finish.tcl || exit 1; \
	    done'

check-floorplan-$(1): build/$(1)/global_place.stamp
	env LEVEL=$(1) $(OPENROAD) scripts/check_floorplan.tcl

clean-$(1):
	rm -rf build/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# partition views
# the views are written from the final database. Each corner is written in a
# session of its own, since a session with several corners gives every view
# the slow clock-to-output.
.PHONY: abstract-ray_engine
abstract-ray_engine: build/ray_engine/abstract.stamp

build/ray_engine/abstract.stamp: build/ray_engine/final.stamp FORCE
	@$(STAMP) $@ $< flow/abstract.tcl $(FLOW_COMMON) $(ray_engine_settings) $(ray_engine_sdc) -- \
	  sh -c 'for corner in slow typ fast; do \
	    env LEVEL=ray_engine CORNER=$$corner $(OPENROAD) -log build/ray_engine/abstract_$$corner.log flow/abstract.tcl || exit 1; \
	  done'

# the top's GDS takes in the partition's
renderer_floorplan_inputs := build/ray_engine/abstract.stamp
renderer_final_inputs := build/ray_engine/final.gds
build/renderer/floorplan.stamp: build/ray_engine/abstract.stamp

# hand-off views
# The partition's LEF and Liberty are those of its abstract, which the top
# was timed with. The top's timing models and abstract are written from its
# final database, one corner or mode to a session.
.PHONY: views
views: build/views/views.stamp

build/views/views.stamp: build/ray_engine/abstract.stamp build/renderer/final.stamp FORCE
	@mkdir -p build/views
	@$(STAMP) $@ build/ray_engine/abstract.stamp build/renderer/final.stamp flow/views.tcl $(FLOW_COMMON) $(renderer_settings) $(renderer_sdc) $(ray_engine_sdc) -- \
	  sh -c 'rm -rf build/views/ray_engine build/views/renderer && mkdir -p build/views/ray_engine build/views/renderer || exit 1; \
	    cp build/ray_engine/views/* build/views/ray_engine/ || exit 1; \
	    for level in ray_engine renderer; do \
	      cp build/$$level/final.gds build/$$level/final.v build/views/$$level/ || exit 1; \
	      for corner in slow typ fast; do cp build/$$level/final_$$corner.spef build/views/$$level/ || exit 1; done; \
	      for mode in func scan_shift; do \
	        env LEVEL=$$level MODE=$$mode $(OPENROAD) -log build/views/$${level}_$$mode.log flow/views.tcl || exit 1; \
	      done; \
	    done; \
	    for corner in slow typ fast; do \
	      env LEVEL=renderer CORNER=$$corner $(OPENROAD) -log build/views/renderer_$$corner.log flow/views.tcl || exit 1; \
	    done'

# continuous integration
# the partition is taken through global placement and must pass every mode's
# constraint checks, the macro and supply checks and its own floorplan rules.
ci-flow: build/ray_engine/global_place.stamp
	for mode in flow func scan_shift; do \
	  env LEVEL=ray_engine STAGE=global_place MODE=$$mode $(OPENROAD) -log build/ray_engine/ci_$$mode.log flow/ci_checks.tcl || exit 1; \
	done
	env LEVEL=ray_engine $(OPENROAD) -log build/ray_engine/check_floorplan.log scripts/check_floorplan.tcl

# layout pictures
# drawn into runs/ from each level's final database and slow-corner SPEF.
# The top's clock tree lies wholly in the north strip, which is drawn in two
# halves from just below the partitions' north edge (1,281.42 um).
PICTURE := $${PYTHON_EXE:-python3} scripts/layout_picture.py
STRIP := 0 1230 6028 1890

.PHONY: pictures
pictures:
	mkdir -p build/pictures
	for level in $(LEVELS); do \
	  env LEVEL=$$level $(OPENROAD) -log build/pictures/$$level.log scripts/picture_data.tcl || exit 1; \
	  $(PICTURE) units build/pictures/$$level.txt $$level runs/$${level}_place_units.png || exit 1; \
	  $(PICTURE) path build/pictures/$$level.txt $$level runs/$${level}_worst_path.png || exit 1; \
	done
	$(PICTURE) units build/pictures/renderer.txt renderer runs/renderer_place_units_strip.png $(STRIP)
	$(PICTURE) clock build/pictures/ray_engine.txt ray_engine runs/ray_engine_clock_tree.png
	$(PICTURE) clock build/pictures/renderer.txt renderer runs/renderer_clock_tree.png $(STRIP)

# residency protocol models, run outside CI
include model/murphi/Makefile

# the kit's extra DRC rules on the top's GDS, which the top's sign-off
# configuration leaves out (README, Building): a copy of that configuration
# without its [decks] table, run for DRC alone. The command's verdict
# stands, except that a broken rule whose markers all lie inside a partition
# is checked again on a clip of the flow's GDS, because the command's
# flattened top keeps only a band of each partition's wiring.
.PHONY: drc-extra-renderer
drc-extra-renderer:
	mkdir -p build
	sed -e '/^# The kit.s extra rules are left out/,/^extra_rules = false$$/d' -e '1a name = "renderer"' signoff/renderer.toml >build/renderer_extra_drc.toml
	status=0; signoff run build/renderer_extra_drc.toml --only drc --out build/signoff/renderer_extra_drc -j $(THREADS) || status=$$?; \
	$${PYTHON_EXE:-python3} scripts/drc_partition_clip.py build/signoff/renderer_extra_drc $$status build/renderer/final.gds ray_engine build/renderer_extra_drc_clips RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# antenna ratios of each level's GDS with the macros' gates and wires, on
# the kit's deck with a diode or driver counted only from the metal that
# joins it (scripts/antenna_gds.py). The target has no prerequisite, so that
# it never starts a flow stage, and it fails where the GDS is missing.
.PHONY: $(LEVELS:%=antenna-gds-%)
$(LEVELS:%=antenna-gds-%): antenna-gds-%:
	python3 scripts/antenna_gds.py build/$*/final.gds $* build/$*/antenna_gds --threads $(THREADS)

# every level to GDS, the sign-off command at each level and the own checks
.PHONY: signoff
signoff:
	THREADS=$(THREADS) bash scripts/signoff_all.sh

# cycle figures of the bench, simulated on the RTL as the sign-off bench check
# does, against the specification's bounds
.PHONY: cycles
cycles:
	mkdir -p build/cycles
	$${PYTHON_EXE:-python3} scripts/cycles.py build/cycles

# clock budget of each level's routed trees, one corner to a session. The
# target has no prerequisite, so that it never starts a flow stage, and it
# fails where the final database or a SPEF is missing.
.PHONY: $(LEVELS:%=clock-budget-%)
$(LEVELS:%=clock-budget-%): clock-budget-%:
	status=0; for corner in slow fast; do \
	  env LEVEL=$* CORNER=$$corner $(OPENROAD) -log build/$*/clock_budget_$$corner.log scripts/clock_budget.tcl || status=1; \
	done; exit $$status
