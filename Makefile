# ----------------------------------------------------------------------
# Makefile
# Build and sign-off flow of rtr_core
# ----------------------------------------------------------------------

REVISION ?= base
THREADS  ?= 8

BUILD  := build/$(REVISION)
STAMPS := $(BUILD)/stamps
LOGS   := $(BUILD)/logs
CONFIG := signoff/rtr_core.toml

export REVISION THREADS
export BUILD_DIR := $(CURDIR)/$(BUILD)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DESIGN    := design.json

# The final revision is built from copies of rtl/ and tb/ under
# build/final with the patches of eco/, and from a design description
# that names the copies. Its metal-only change final_m1 applies its own
# patches after those of the final revision.
RTL_PATCHES_final      := eco/final_rtl.patch
BENCH_PATCHES_final    := $(wildcard eco/final_bench.patch)
RTL_PATCHES_final_m1   := $(RTL_PATCHES_final) eco/final_m1_rtl.patch
BENCH_PATCHES_final_m1 := $(BENCH_PATCHES_final) $(wildcard eco/final_m1_bench.patch)
PATCHES := $(RTL_PATCHES_$(REVISION)) $(BENCH_PATCHES_$(REVISION))

ifneq ($(PATCHES),)
COPY      := build/$(REVISION)
RTL_FILES := $(patsubst rtl/%,$(COPY)/rtl/%,$(RTL_FILES))
DESIGN    := $(COPY)/design.json
export DESIGN_JSON := $(CURDIR)/$(DESIGN)
endif

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place cts route eco finish views readviews feeds check scan early image bench ci-bench \
        benches bench-base bench-final bench-final_m1 ci signoff signoff-one signoff-base signoff-final signoff-final_m1 \
        layout-base layout-final drc-extra xcheck clean FORCE

all: place

# ----------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------

# A stage is redone when the content of one of these changes. Dates are
# not compared, so a touched file or an unchanged rebuild stops here.
synth_inputs     := $(DESIGN) flow/synth.tcl $(RTL_FILES)
floorplan_inputs := $(BUILD)/1_synth.v flow/settings.tcl flow/floorplan.tcl flow/scan_replace.tcl
pdn_inputs       := $(BUILD)/2_floorplan.odb flow/settings.tcl flow/pdn.tcl
place_inputs     := $(BUILD)/3_pdn.odb flow/settings.tcl flow/place.tcl flow/spares.tcl flow/spare_check.tcl \
                    flow/scan_stitch.tcl flow/scan_trace.tcl \
                    constraints/rtr_core.func.sdc
cts_inputs       := $(BUILD)/4_place.odb flow/settings.tcl flow/cts.tcl flow/corner_report.tcl \
                    flow/spare_check.tcl flow/scan_trace.tcl \
                    constraints/rtr_core.func.sdc
route_inputs     := $(BUILD)/5_cts.odb flow/settings.tcl flow/route.tcl flow/detail_route.tcl flow/routed_repair.tcl flow/route_sizing.tcl \
                    flow/extract.tcl flow/corner_report.tcl constraints/rtr_core.func.sdc
eco_inputs       := $(BUILD)/6_route.odb $(BUILD)/6_route_slow.spef $(BUILD)/6_route_fast.spef flow/settings.tcl \
                    flow/eco.tcl flow/routed_repair.tcl flow/corner_report.tcl constraints/rtr_core.func.sdc
finish_inputs    := $(BUILD)/6_eco.odb flow/settings.tcl flow/finish.tcl flow/spare_check.tcl flow/scan_trace.tcl \
                    flow/stream.py flow/stream_gds.tcl
eco_m1_inputs    := build/final/6_final.odb eco/final_m1_connections.txt eco/final_m1_start.sha256 \
                    flow/settings.tcl flow/eco_m1.tcl flow/eco_m1_access.py flow/eco_m1_route.py \
                    flow/eco_m1_finish.tcl flow/wire_shapes.py \
                    flow/layout_digest.tcl flow/spare_check.tcl flow/scan_trace.tcl flow/detail_route.tcl \
                    flow/stream.py flow/stream_gds.tcl
views_inputs     := $(BUILD)/6_final.odb $(BUILD)/6_final.gds flow/settings.tcl flow/views.tcl \
                    flow/views_sdc.tcl flow/views_spef.tcl flow/views_model.tcl \
                    constraints/rtr_core.func.sdc constraints/rtr_core.shift.sdc

$(STAMPS)/%.hash: FORCE | $(LOGS)
	@flow/stamp.sh $@ $($*_inputs)

$(STAMPS)/synth.hash:     $(filter build/%,$(DESIGN))
$(STAMPS)/floorplan.hash: $(BUILD)/1_synth.v
$(STAMPS)/pdn.hash:       $(BUILD)/2_floorplan.odb
$(STAMPS)/place.hash:     $(BUILD)/3_pdn.odb
$(STAMPS)/cts.hash:       $(BUILD)/4_place.odb
$(STAMPS)/route.hash:     $(BUILD)/5_cts.odb
$(STAMPS)/eco.hash:       $(BUILD)/6_route.odb
$(STAMPS)/finish.hash:    $(BUILD)/6_eco.odb
$(STAMPS)/views.hash:     $(BUILD)/6_final.odb

# build/ is a link to a cache on a work machine and missing in a clean
# checkout, where a plain folder is made.
$(LOGS):
	@if [ ! -d build ]; then rm -f build && mkdir build; fi
	@mkdir -p $(LOGS)

# ----------------------------------------------------------------------
# Patched revision sources
# ----------------------------------------------------------------------

# A patch that does not apply exactly, with offsets but no fuzz, stops
# here and leaves its rejects beside the copy.
ifneq ($(PATCHES),)
$(DESIGN): design.json eco/final_design.py $(PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	@if [ ! -d build ]; then rm -f build && mkdir build; fi
	rm -rf $(COPY)/rtl $(COPY)/tb
	mkdir -p $(COPY)
	cp -r rtl tb $(COPY)/
	$(foreach patch,$(PATCHES),patch -d $(COPY) -p1 -F 0 -s --no-backup-if-mismatch < $(patch) &&) true
	python3 eco/final_design.py design.json $(COPY) > $@
endif

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(BUILD)/1_synth.v: $(STAMPS)/synth.hash
	yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl

# Each layout stage runs on the thread count of the release runs r20 and
# r21, whatever THREADS says, because the placer and the detailed router
# can give another layout on another count. A metal-only change starts
# from the final revision's layout, which a clean checkout must rebuild
# exactly.
floorplan_threads := 4
pdn_threads       := 4
place_threads     := 4
cts_threads       := 4
route_threads     := 7
eco_threads       := 6
finish_threads    := 6
STAGE_RUN = THREADS=$($(1)_threads) openroad -no_init -exit -threads $($(1)_threads) -log $(LOGS)/$(2).log

ifneq ($(REVISION),final_m1)
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call STAGE_RUN,floorplan,2_floorplan) flow/floorplan.tcl

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.hash
	$(call STAGE_RUN,pdn,3_pdn) flow/pdn.tcl

$(BUILD)/4_place.odb: $(STAMPS)/place.hash
	$(call STAGE_RUN,place,4_place) flow/place.tcl

$(BUILD)/5_cts.odb: $(STAMPS)/cts.hash
	$(call STAGE_RUN,cts,5_cts) flow/cts.tcl

$(BUILD)/6_route.odb: $(STAMPS)/route.hash
	$(call STAGE_RUN,route,6_route) flow/route.tcl

$(BUILD)/6_eco.odb: $(STAMPS)/eco.hash
	$(call STAGE_RUN,eco,6_eco) flow/eco.tcl

$(BUILD)/6_final.odb: $(STAMPS)/finish.hash
	$(call STAGE_RUN,finish,6_finish) flow/finish.tcl

PLACED := $(BUILD)/4_place.odb
else
# The metal-only change final_m1 is a stage on the final revision's
# finished layout, never a new layout of its patched RTL. It connects
# spares, routes the changed nets with every other wire held, and writes
# the final database, DEF, netlist and GDS.
eco_m1_threads := 6
build/final/6_final.odb: FORCE
	$(MAKE) finish REVISION=final

$(STAMPS)/eco_m1.hash: build/final/6_final.odb

$(BUILD)/6_final.odb: $(STAMPS)/eco_m1.hash
	BUILD_DIR=$(BUILD_DIR) openroad -python -no_init -exit flow/eco_m1_access.py > $(LOGS)/6_eco_m1_access.log 2>&1 \
	  || (tail -20 $(LOGS)/6_eco_m1_access.log; false)
	$(call STAGE_RUN,eco_m1,6_eco_m1) flow/eco_m1.tcl
	BUILD_DIR=$(BUILD_DIR) THREADS=$(eco_m1_threads) openroad -python -no_init -exit flow/eco_m1_route.py \
	  > $(LOGS)/6_eco_m1_route.log 2>&1 || (tail -20 $(LOGS)/6_eco_m1_route.log; false)
	$(call STAGE_RUN,eco_m1,6_eco_m1_finish) flow/eco_m1_finish.tcl

floorplan pdn place cts route eco:
	@echo "final_m1 is a metal-only change of build/final/6_final.odb and has no stage $@" >&2; false

PLACED := $(BUILD)/6_final.odb
endif

# Hand-off views. The SDC of each mode is written with both corners
# loaded, and each SPEF and timing model in a session of its own.
VIEWS      := $(BUILD)/views
view_files := $(VIEWS)/rtr_core.gds $(VIEWS)/rtr_core.lef $(VIEWS)/rtr_core.v \
              $(VIEWS)/rtr_core.func.sdc $(VIEWS)/rtr_core.shift.sdc \
              $(foreach corner,slow fast,$(VIEWS)/rtr_core_$(corner).spef \
                $(VIEWS)/rtr_core_func_$(corner).lib $(VIEWS)/rtr_core_shift_$(corner).lib)
VIEWS_RUN  := openroad -no_init -exit -threads $(THREADS) -log $(LOGS)

$(view_files) &: $(STAMPS)/views.hash
	@mkdir -p $(VIEWS)
	cp $(BUILD)/6_final.gds $(VIEWS)/rtr_core.gds
	$(VIEWS_RUN)/7_views.log flow/views.tcl
	MODE=func  $(VIEWS_RUN)/7_views_sdc_func.log flow/views_sdc.tcl
	MODE=shift $(VIEWS_RUN)/7_views_sdc_shift.log flow/views_sdc.tcl
	CORNER=slow $(VIEWS_RUN)/7_views_spef_slow.log flow/views_spef.tcl
	CORNER=fast $(VIEWS_RUN)/7_views_spef_fast.log flow/views_spef.tcl
	CORNER=slow MODE=func  $(VIEWS_RUN)/7_views_func_slow.log flow/views_model.tcl
	CORNER=fast MODE=func  $(VIEWS_RUN)/7_views_func_fast.log flow/views_model.tcl
	CORNER=slow MODE=shift $(VIEWS_RUN)/7_views_shift_slow.log flow/views_model.tcl
	CORNER=fast MODE=shift $(VIEWS_RUN)/7_views_shift_fast.log flow/views_model.tcl

synth:     $(BUILD)/1_synth.v
finish:    $(BUILD)/6_final.odb
views:     $(view_files)

ifneq ($(REVISION),final_m1)
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_place.odb
cts:       $(BUILD)/5_cts.odb
route:     $(BUILD)/6_route.odb
eco:       $(BUILD)/6_eco.odb
endif

# Feed points of the IR drop check, from the power grid
feeds: $(BUILD)/3_pdn.odb
	openroad -no_init -exit -threads 1 -log $(LOGS)/feeds.log flow/feeds.tcl

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# final_m1 takes these checks on the metal-only change's database.
check: $(PLACED)
	CHECK_DB=$(CURDIR)/$(PLACED) openroad -no_init -exit -threads $(THREADS) -log $(LOGS)/check_floorplan.log \
	  flow/check_floorplan.tcl

early: $(PLACED)
	signoff run $(CONFIG) -D revision=$(REVISION) --early $(PLACED)

image: $(PLACED)
	IMAGE_DB=$(CURDIR)/$(PLACED) QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(THREADS) -log $(LOGS)/image.log flow/image.tcl

bench: $(filter build/%,$(DESIGN))
	signoff run $(CONFIG) -D revision=$(REVISION) -j $(THREADS) --only lock,design,bench,coverage,mutants

# The goals hold bench figures and the outline, so CI judges them with
# the placement of the placed database.
ci-bench: $(BUILD)/4_place.odb $(filter build/%,$(DESIGN))
	signoff run $(CONFIG) -D revision=$(REVISION) -D layout=4_place -j $(THREADS) \
	  --only lock,design,bench,coverage,mutants,placement,goals

# The revisions' benches side by side, on half the threads each
BENCH_THREADS := $(shell expr \( $(THREADS) + 1 \) / 2)

benches:
	$(MAKE) -j 3 -O bench-base bench-final bench-final_m1 THREADS=$(BENCH_THREADS)

bench-base bench-final bench-final_m1:
	$(MAKE) bench REVISION=$(@:bench-%=%)

# Once the base revision is placed, its checks run beside the benches of
# the final revision and of final_m1, on half the threads each.
ci: $(BUILD)/4_place.odb
	$(MAKE) -j 3 -O ci-bench bench-final bench-final_m1 THREADS=$(BENCH_THREADS)
	$(MAKE) xcheck check scan early

# make signoff builds and signs off every revision. The base and final
# layouts are built side by side, and final_m1 starts from the final
# layout once it is finished. Each revision's checks and sign-off run
# start when its own database is ready, so the base and final runs share
# the cores with final_m1's metal-only stage. Each revision's make runs
# one job at a time, since its stages set their own thread counts.
SIGNOFF_THREADS := 4

signoff:
	@mkdir -p build
	$(MAKE) -j 3 signoff-base signoff-final signoff-final_m1

layout-base layout-final:
	$(MAKE) -j 1 finish REVISION=$(@:layout-%=%)

# The final revision's frozen pins and outline come from the base
# layout, and final_m1's frozen start is the final layout.
signoff-base:     layout-base
signoff-final:    layout-base layout-final
signoff-final_m1: layout-base layout-final

signoff-base signoff-final:
	$(MAKE) -j 1 signoff-one REVISION=$(@:signoff-%=%) THREADS=$(SIGNOFF_THREADS)

signoff-final_m1:
	$(MAKE) -j 1 signoff-one REVISION=final_m1

signoff-one: check xcheck scan $(BUILD)/1_synth.v $(BUILD)/6_final.odb views readviews
	signoff run $(CONFIG) -D revision=$(REVISION) -j $(THREADS) --record

# DRC of the final layout with the kit's extra rules, which the whole
# sign-off run leaves out above 10,000 cells. It runs for about two hours.
drc-extra: $(BUILD)/6_final.odb
	sed 's/^extra_rules = false/extra_rules = true/' $(CONFIG) > $(BUILD)/drc_extra.toml
	grep -q '^extra_rules = true' $(BUILD)/drc_extra.toml
	signoff run $(BUILD)/drc_extra.toml -D revision=$(REVISION) -j $(THREADS) --only drc --out $(BUILD)/drc_extra

# Four-state reset check in Icarus, outputs in build/xcheck/REVISION. A
# plusarg such as XCHECK_ARGS=+plant=no_reset spoils one input as a
# self-test.
xcheck: $(filter build/%,$(DESIGN))
	tests/xcheck/run.sh $(XCHECK_ARGS)

# Scan shift through every chain of the placed netlist, outputs in
# build/scan/REVISION. SCAN_ARGS="--plant skip" spoils one input as a
# self-test.
scan: $(PLACED)
	SCAN_DATABASE=$(PLACED) tests/scan/run.sh $(SCAN_ARGS)

# Chip-level read of the hand-off views at each corner and mode, outputs
# in build/readviews. READVIEWS_ARGS="--plant missing" spoils one input
# as a self-test.
readviews: $(view_files)
	tests/views/run.sh $(READVIEWS_ARGS)

clean:
	rm -rf $(BUILD)
