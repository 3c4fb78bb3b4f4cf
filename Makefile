# Rake demodulator build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad

ifeq ($(PDK_ROOT),)
$(error PDK_ROOT must point at the folder that holds ihp-sg13g2)
endif
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point at the OpenROAD flow scripts' flow folder)
endif
export PDK_ROOT FLOW_HOME

RTL := $(sort $(wildcard rtl/*.sv))
FLOW := flow/config.tcl flow/common.tcl flow/wire_rc.tcl
LATE := $(FLOW) flow/late.tcl flow/%_late.tcl flow/sram_edges.tcl
CORNERS := slow fast typ
SLICE_VIEWS := build/rake_slice/views/rake_slice.lef \
  $(foreach corner,$(CORNERS),build/rake_slice/views/rake_slice_$(corner).lib)

# Wall time of each stage, appended to its level's logs/wall_time.txt
timed = /usr/bin/time -a -o $(@D)/logs/wall_time.txt -f "$(1) %e s"
TIMED = $(call timed,$(basename $(@F)))

# Progress lines of the flow scripts; the whole log goes to logs/
PROGRESS := sed -u -n -E '/^(synth|floorplan|pdn|place|cts|route|hotspot|eco|final|views|timing|utilization|congestion|constraints|check|spares):|ERROR|Error/p'

# Rewrite a stamp only when the hash of its inputs changes, so that a stage
# runs again on changed content and never on a date alone. Flow scripts are
# hashed on the lines that the level runs (scripts/stage_hash.py), so that a
# comment or the other level's branch of a shared script reruns nothing.
define stamp
	@mkdir -p $(@D)/logs
	@{ python3 scripts/stage_hash.py $(notdir $(@D)) $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(@D) $(basename $(@F)) changed"; fi
endef

.PHONY: FORCE all slice top ci ci-flow clean \
  slice-synth slice-floorplan slice-pdn slice-gpl slice-place slice-views slice-floorplan-check \
  top-synth top-floorplan top-pdn top-gpl top-place slice-cts slice-route top-cts top-route slice-eco top-eco slice-final top-final slice-scan-shift slice-gpl-odb top-synth-netlist \
  slice-spares top-spares slice-spares-test spare-sites
FORCE:

all: top-place

# Slice
slice: slice-place
slice-synth: build/rake_slice/synth.v
slice-floorplan: build/rake_slice/floorplan.odb
slice-pdn: build/rake_slice/pdn.odb
slice-gpl: build/rake_slice/global_place.odb
slice-place: build/rake_slice/place.odb
slice-cts: build/rake_slice/cts.odb
slice-route: build/rake_slice/route.odb
slice-hotspot: build/rake_slice/hotspot.odb
slice-eco: build/rake_slice/eco.odb
slice-final: build/rake_slice/final.odb
slice-views: $(SLICE_VIEWS)

# Top
top: top-place
top-synth: build/rake_top/synth.v
top-floorplan: build/rake_top/floorplan.odb
top-pdn: build/rake_top/pdn.odb
top-gpl: build/rake_top/global_place.odb
top-place: build/rake_top/place.odb
top-cts: build/rake_top/cts.odb
top-route: build/rake_top/route.odb
top-hotspot: build/rake_top/hotspot.odb
top-eco: build/rake_top/eco.odb
top-final: build/rake_top/final.odb

# Synthesis
build/%/synth.stamp: $(RTL) flow/synth.tcl flow/config.tcl flow/%.tcl FORCE
	$(call stamp)

build/%/synth.v: build/%/synth.stamp
	LEVEL=$* $(TIMED) $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(@D)/logs/synth.log | $(PROGRESS)

# Floorplan, with the slice's views at the top
build/%/floorplan.stamp: build/%/synth.v flow/floorplan.tcl $(FLOW) flow/%.tcl constraints/%.func.sdc FORCE
	$(call stamp,THREADS=$(THREADS))

# Every stage of the top reads the slice's abstract and timing views, so each
# stage's stamp hashes them: a slice whose clock insertion changed but whose
# abstract did not left the top's floorplan database equal, and stages from
# the power grid on, stamped only on their input database, were kept
$(foreach stage,floorplan pdn global_place place cts route hotspot eco final,build/rake_top/$(stage).stamp): \
  $(SLICE_VIEWS)

build/%/floorplan.odb: build/%/floorplan.stamp
	LEVEL=$* THREADS=$(THREADS) $(TIMED) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/floorplan.tcl \
	  2>&1 | tee $(@D)/logs/floorplan.log | $(PROGRESS)

# Power grid
build/%/pdn.stamp: build/%/floorplan.odb flow/pdn.tcl $(FLOW) flow/%.tcl FORCE
	$(call stamp,THREADS=$(THREADS))

build/%/pdn.odb: build/%/pdn.stamp
	LEVEL=$* THREADS=$(THREADS) $(TIMED) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/pdn.tcl \
	  2>&1 | tee $(@D)/logs/pdn.log | $(PROGRESS)

# Global placement and scan stitching
build/%/global_place.stamp: build/%/pdn.odb flow/global_place.tcl flow/spares.tcl flow/sram_edges.tcl \
  flow/%_spare_sites.tcl $(FLOW) flow/%.tcl constraints/%.func.sdc FORCE
	$(call stamp,THREADS=$(THREADS))

build/%/global_place.odb: build/%/global_place.stamp
	LEVEL=$* THREADS=$(THREADS) $(TIMED) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/global_place.tcl \
	  2>&1 | tee $(@D)/logs/global_place.log | $(PROGRESS)

# Repair and legalization
build/%/place.stamp: build/%/global_place.odb flow/place.tcl $(FLOW) flow/%.tcl constraints/%.func.sdc FORCE
	$(call stamp,THREADS=$(THREADS))

build/%/place.odb: build/%/place.stamp
	LEVEL=$* THREADS=$(THREADS) $(TIMED) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/place.tcl \
	  2>&1 | tee $(@D)/logs/place.log | $(PROGRESS)

# Clock trees and repair
build/%/cts.stamp: build/%/place.odb flow/cts.tcl $(LATE) flow/%.tcl constraints/%.func.sdc FORCE
	$(call stamp,THREADS=$(THREADS))

build/%/cts.odb: build/%/cts.stamp
	LEVEL=$* THREADS=$(THREADS) $(TIMED) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/cts.tcl \
	  2>&1 | tee $(@D)/logs/cts.log | $(PROGRESS)

# Routing
build/%/route.stamp: build/%/cts.odb flow/route.tcl $(LATE) flow/%.tcl constraints/%.func.sdc FORCE
	$(call stamp,THREADS=$(THREADS))

build/%/route.odb: build/%/route.stamp
	LEVEL=$* THREADS=$(THREADS) $(TIMED) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/route.tcl \
	  2>&1 | tee $(@D)/logs/route.log | $(PROGRESS)

# Straps over the drop hot spots of the routed database at both levels;
# HOTSPOT_STRAPS=0 passes the routed database on unchanged
HOTSPOT_STRAPS ?= 1
build/%/hotspot.stamp: build/%/route.odb flow/hotspot.tcl scripts/ir_map.py $(LATE) flow/%.tcl \
  constraints/%.func.sdc FORCE
	$(call stamp,THREADS=$(THREADS) HOTSPOT_STRAPS=$(HOTSPOT_STRAPS))

build/%/hotspot.odb: build/%/hotspot.stamp
	LEVEL=$* THREADS=$(THREADS) HOTSPOT_STRAPS=$(HOTSPOT_STRAPS) $(TIMED) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/hotspot.tcl \
	  2>&1 | tee $(@D)/logs/hotspot.log | $(PROGRESS)

# Timing repair on extracted parasitics in rounds. The routed database is
# extracted in a session of its own, because extraction drops the router's
# patches from the database that it reads; each round extracts its result
# once written, for the next.
build/%/eco.stamp: build/%/hotspot.odb flow/eco.tcl flow/eco_extract.tcl flow/extract.tcl flow/wire_rc.tcl \
  $(LATE) flow/%.tcl constraints/%.func.sdc FORCE
	$(call stamp,THREADS=$(THREADS) ECO_ROUNDS=$(ECO_ROUNDS_$*))

# Run h-slice routed at -0.001 ns and met timing after one round, but that
# round's own buffers left four SRAM address pins over the SRAM's slew limit
# in its extraction; a second round brought them to two
ECO_ROUNDS_rake_slice := 1 2
ECO_ROUNDS_rake_top := 1 2

build/%/eco.odb: build/%/eco.stamp scripts/eco_rounds.sh
	OPENROAD=$(OPENROAD) THREADS=$(THREADS) scripts/eco_rounds.sh $* $(ECO_ROUNDS_$*)

# Final database, DEF, netlist and GDS
build/%/final.stamp: build/%/eco.odb flow/final.tcl flow/legalize.tcl $(LATE) flow/%.tcl scripts/stream_gds.py FORCE
	$(call stamp,THREADS=$(THREADS))

# The slice's GDS comes with its final database, from one recipe. Named by
# its GDS here, the slice's final stage ran again during the top's build
# with its stamp unchanged (GNU Make 4.4.1, once the database had been found
# up to date through the views), so the database is named instead.
build/rake_top/final.stamp: build/rake_slice/final.odb

STREAM_GDS_rake_slice := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
STREAM_GDS_rake_top := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
  build/rake_slice/final.gds
STREAM_LEF_rake_slice := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
STREAM_LEF_rake_top := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  build/rake_slice/views/rake_slice.lef
STREAM_EMPTY := ^RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$$

build/%/final.odb build/%/final.gds &: build/%/final.stamp
	LEVEL=$* THREADS=$(THREADS) $(TIMED) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/final.tcl \
	  2>&1 | tee $(@D)/logs/final.log | $(PROGRESS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  --output $(@D)/klayout.lyt --reference-dir $(@D) --lef-files $(STREAM_LEF_$*) \
	  --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
	STREAM_LYT=$(@D)/klayout.lyt STREAM_MAP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  STREAM_DEF=$(@D)/final.def STREAM_TOP=$* STREAM_GDS="$(STREAM_GDS_$*)" \
	  STREAM_OUT=$(@D)/final.gds STREAM_EMPTY='$(STREAM_EMPTY)' \
	  klayout -zz -r scripts/stream_gds.py 2>&1 | tee $(@D)/logs/stream.log | $(PROGRESS)

# Views of each level, in build/LEVEL/views
# The abstract, each corner's Liberty view and SPEF, and each mode's
# constraints are written in sessions of their own, one corner a session
# because with several corners loaded the fast view gets the slow delays.
# The GDS and the netlist are copied from the final stage. The top's stages
# read the slice's abstract and Liberty views, which SLICE_VIEW_STAGE can take
# from an earlier stage. SPEF is written from the final database only.
SLICE_VIEW_STAGE ?= final
VIEW_STAGE_rake_slice := $(SLICE_VIEW_STAGE)
VIEW_STAGE_rake_top := final
MODES := func shift

build/%/views.stamp: flow/views.tcl flow/abstract.tcl flow/extract.tcl $(FLOW) flow/%.tcl \
  constraints/%.func.sdc constraints/%.shift.sdc FORCE
	$(call stamp,THREADS=$(THREADS) VIEW_STAGE=$(VIEW_STAGE_$*))

build/rake_slice/views.stamp: build/rake_slice/$(SLICE_VIEW_STAGE).odb
build/rake_top/views.stamp: build/rake_top/final.odb $(SLICE_VIEWS)

view_session = LEVEL=$(1) THREADS=$(THREADS) VIEW=$(2) VIEW_PASS=$(3) VIEW_STAGE=$(VIEW_STAGE_$(1)) \
  /usr/bin/time -a -o build/$(1)/logs/wall_time.txt -f "views_$(2)$(if $(3),_$(3)) %e s" $(OPENROAD) -exit -no_init -threads $(THREADS) flow/views.tcl 2>&1 | tee build/$(1)/logs/views_$(2)$(if $(3),_$(3)).log | $(PROGRESS)

define level_view_rules
build/$(1)/views/$(1).lef: build/$(1)/views.stamp
	$$(call view_session,$(1),abstract)

build/$(1)/views/$(1)_%.lib: build/$(1)/views.stamp
	$$(call view_session,$(1),$$*,slews)
	$$(call view_session,$(1),$$*)

build/$(1)/views/$(1)_%.spef: build/$(1)/views/$(1)_%.lib
	@test -s $$@ || { echo "views: $$@ is written from the final database only" >&2; exit 1; }

build/$(1)/views/$(1).%.sdc: build/$(1)/views.stamp
	$$(call view_session,$(1),$$*)

build/$(1)/views/$(1).gds: build/$(1)/final.odb
	@mkdir -p $$(@D)
	cp build/$(1)/final.gds $$@

build/$(1)/views/$(1).v: build/$(1)/final.odb
	@mkdir -p $$(@D)
	cp build/$(1)/final.v $$@
endef
$(foreach level,rake_slice rake_top,$(eval $(call level_view_rules,$(level))))

level_views = $(addprefix build/$(1)/views/$(1),.gds .v .lef $(foreach mode,$(MODES),.$(mode).sdc) \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef))
HANDOFF_VIEWS := $(call level_views,rake_slice) $(call level_views,rake_top)

.PHONY: views
views: $(HANDOFF_VIEWS)
	@for file in $^; do test -s $$file || { echo "views: $$file was not written" >&2; exit 1; }; done
	@echo "views: $(words $^) files in build/rake_slice/views and build/rake_top/views"

# Floorplan check of the placed slice, with its clock tree
# The clock tree and hold repair add about 3 points of utilization to
# placement (run h-slice: 49.6% placed, 52.7% with the tree, 52.8% routed),
# so the slice is held to the utilization target with its tree in.
CHECK_STAGE ?= cts
slice-floorplan-check: build/rake_slice/$(CHECK_STAGE).odb
	LEVEL=rake_slice THREADS=$(THREADS) CHECK_DB=$< $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  scripts/check_floorplan.tcl 2>&1 | tee build/rake_slice/logs/check_floorplan.log | $(PROGRESS)

# Spare groups of a level's database: complete, fixed, tied and clear of the
# keep-outs, with their distances to each region and to the candidate fixes
# (build/LEVEL/reports/spares.txt). The test removes one spare cell from a
# copy of the placed slice and expects the check to fail on it.
SPARES_STAGE ?= final
slice-spares: build/rake_slice/$(SPARES_STAGE).odb
	LEVEL=rake_slice THREADS=$(THREADS) CHECK_DB=$< $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  scripts/check_spares.tcl 2>&1 | tee build/rake_slice/logs/spares.log | $(PROGRESS)

top-spares: build/rake_top/$(SPARES_STAGE).odb
	LEVEL=rake_top THREADS=$(THREADS) CHECK_DB=$< $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  scripts/check_spares.tcl 2>&1 | tee build/rake_top/logs/spares.log | $(PROGRESS)

slice-spares-test: build/rake_slice/global_place.odb
	scripts/test_check_spares.sh $<

# Spare group sites from a level's placed database, for flow/LEVEL_spare_sites.tcl
spare-sites:
	for level in rake_slice rake_top; do \
	  LEVEL=$$level THREADS=$(THREADS) SITES_DB=build/$$level/place.odb SITES_OUT=flow/$${level}_spare_sites.tcl \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/spare_sites.tcl; \
	done

# Scan shift simulation of the placed slice, whose chains are stitched at
# global placement
slice-scan-shift: build/rake_slice/global_place.odb
	echo "read_db $<; write_verilog build/rake_slice/global_place.v" | $(OPENROAD) -no_splash -exit > /dev/null
	python3 scripts/scan_shift/scan_shift.py rake_slice build/rake_slice/global_place.v \
	  --work build/scan_shift/rake_slice_placed

# Paths for sign-off's early runs, built first with their output on stderr
slice-gpl-odb:
	@$(MAKE) --no-print-directory build/rake_slice/global_place.odb >&2
	@echo build/rake_slice/global_place.odb

top-synth-netlist:
	@$(MAKE) --no-print-directory build/rake_top/synth.v >&2
	@echo build/rake_top/synth.v

# Full sign-off: both levels to GDS, the command on each, and the own checks
# The slice's sign-off and its own checks run beside the top's stages, and
# the top's hot-spot stage reads the slice's power from that sign-off. The
# slice's sign-off runs again when the content of what it reads changes.
# Its GDS comes from the final database's recipe and is not named, for the
# reason given at the final stage.
# With THREADS=8, the stages and the slice's sign-off at 6 jobs share the
# machine's 15 cores.
SIGNOFF_JOBS ?= 6
SLICE_SIGNOFF_INPUTS := build/rake_slice/final.odb build/rake_slice/synth.v \
  $(SLICE_VIEWS) $(RTL) tb/rake_tb.sv designs/rake_slice.json signoff/rake_slice.toml \
  signoff/rake_slice.limits.toml constraints/rake_slice.func.sdc constraints/rake_slice.shift.sdc \
  $(CASE_INPUTS) scripts/signoff.sh scripts/check_spares.tcl flow/spares.tcl

build/rake_slice/signoff.stamp: $(SLICE_SIGNOFF_INPUTS) FORCE
	$(call stamp)

build/signoff/rake_slice/report.json: build/rake_slice/signoff.stamp | cases
	/usr/bin/time -a -o build/rake_slice/logs/wall_time.txt -f "signoff %e s" \
	  env THREADS=$(SIGNOFF_JOBS) scripts/signoff.sh slice

build/rake_top/hotspot.stamp: build/rake_slice/reports/signoff_power.txt build/rake_slice/reports/hotspot.txt \
  signoff/rake_top.power.toml

# The slice's sign-off power alone, so that a sign-off run again for its
# bench or checks leaves the top's hot-spot stage and those after it alone
build/rake_slice/reports/signoff_power.txt: build/signoff/rake_slice/report.json
	python3 -c 'import json, sys; print("power_mw", json.load(open(sys.argv[1]))["figures"]["power_mw"])' $< > $@

build/rake_slice/reports/hotspot.txt: build/rake_slice/hotspot.odb
	@test -s $@ || { echo "hotspot: $@ was not written" >&2; exit 1; }

.PHONY: signoff power-sources
signoff: cases
	$(MAKE) --no-print-directory -j 2 build/signoff/rake_slice/report.json build/rake_top/final.odb $(SLICE_VIEWS)
	/usr/bin/time -a -o build/rake_top/logs/wall_time.txt -f "signoff %e s" \
	  env THREADS=$(THREADS) scripts/signoff.sh top

# Worst setup and hold paths of each level's sign-off run, for the records
.PHONY: paths
paths:
	@mkdir -p runs/paths
	for level in rake_slice rake_top; do python3 scripts/path_excerpts.py build/signoff/$$level $$level runs/paths/$$level.txt; done

# Antenna check of each level's GDS with a diode counted only where the
# layer being etched already joins it (stricter than the kit's deck and
# sign-off); about 17 minutes for the slice and 39 for the top at 4 threads.
# Not part of make signoff; see the release 1.1 record.
.PHONY: strict-antenna
strict-antenna: build/rake_slice/final.gds build/rake_top/final.gds
	status=0; for level in rake_slice rake_top; do \
	  python3 scripts/strict_antenna.py build/$$level/final.gds $$level build/strict_antenna --threads 4 || status=1; \
	done; exit $$status

# Feed points of the top's drop analysis, from its routed database
power-sources: build/rake_top/final.odb
	SOURCES_DB=$< SOURCES_OUT=signoff/rake_top.power.toml $(OPENROAD) -no_splash -exit scripts/power_sources.tcl

# Continuous integration
ci-flow: slice-gpl slice-floorplan-check

ci:
	scripts/ci.sh

clean:
	rm -rf build/rake_slice build/rake_top

# Test cases: the generator writes the stimulus and the model the expected
# outputs. A case is written again when the content of either changes.
TEST_RUNS := workload latency four_users few_users slot_boundary pilot_loss overwrite dense ring ring_reset clk_reset idle
CASE_INPUTS := tests/cases/gen_cases.py model/rake_model.py

.PHONY: cases
cases: $(foreach run,$(TEST_RUNS),tests/cases/$(run)/meta.hex)

tests/cases/%/inputs.sha: $(CASE_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(CASE_INPUTS) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

tests/cases/%/meta.hex: tests/cases/%/inputs.sha
	python3 tests/cases/gen_cases.py $*

# Placement generator against the reference model, word by word
.PHONY: placement
placement: cases
	python3 tests/placement/check.py

# Layout pictures for the documents
.PHONY: pictures
KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
pictures: doc/pictures/slice_placed.png doc/pictures/slice_routed.png doc/pictures/top_placed.png doc/pictures/top_routed.png

build/%/place.def: build/%/place.odb
	echo "read_db $<; write_def $@" | $(OPENROAD) -no_splash -exit > /dev/null

build/%/final.def: build/%/final.odb
	echo "read_db $<; write_def $@" | $(OPENROAD) -no_splash -exit > /dev/null

doc/pictures/slice_placed.png: build/rake_slice/place.def scripts/layout_picture.py scripts/spare_marks.py
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(KIT_LEFS)" klayout -zz -r scripts/layout_picture.py

doc/pictures/slice_routed.png: build/rake_slice/final.def scripts/layout_picture.py scripts/spare_marks.py
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(KIT_LEFS)" klayout -zz -r scripts/layout_picture.py

doc/pictures/top_placed.png: build/rake_top/place.def scripts/top_picture.py scripts/spare_marks.py build/rake_slice/views/rake_slice.lef
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(KIT_LEFS) build/rake_slice/views/rake_slice.lef" \
	  PICTURE_WIDTH=700 klayout -zz -r scripts/top_picture.py

doc/pictures/top_routed.png: build/rake_top/final.def scripts/top_picture.py scripts/spare_marks.py build/rake_slice/views/rake_slice.lef
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(KIT_LEFS) build/rake_slice/views/rake_slice.lef" \
	  PICTURE_WIDTH=700 klayout -zz -r scripts/top_picture.py
