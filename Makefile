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
# that names the copies.
RTL_PATCHES_final   := eco/final_rtl.patch
BENCH_PATCHES_final := $(wildcard eco/final_bench.patch)
PATCHES := $(RTL_PATCHES_$(REVISION)) $(BENCH_PATCHES_$(REVISION))

ifneq ($(PATCHES),)
COPY      := build/$(REVISION)
RTL_FILES := $(patsubst rtl/%,$(COPY)/rtl/%,$(RTL_FILES))
DESIGN    := $(COPY)/design.json
export DESIGN_JSON := $(CURDIR)/$(DESIGN)
endif

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place cts route eco finish views readviews feeds check scan early image bench ci-bench reset-paths \
        benches bench-base bench-final ci signoff signoff-one signoff-base signoff-final \
        layout-base layout-final signoff-run antenna-gds drc-extra xcheck clean FORCE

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
                    flow/macro_diodes.tcl \
                    flow/extract.tcl flow/spef_parts.py flow/corner_report.tcl constraints/rtr_core.func.sdc
eco_inputs       := $(BUILD)/6_route.odb $(BUILD)/6_route_slow.spef $(BUILD)/6_route_fast.spef flow/settings.tcl \
                    flow/eco.tcl flow/routed_repair.tcl flow/corner_report.tcl constraints/rtr_core.func.sdc
finish_inputs    := $(BUILD)/6_eco.odb flow/settings.tcl flow/finish.tcl flow/spare_check.tcl flow/scan_trace.tcl \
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

floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_place.odb
cts:       $(BUILD)/5_cts.odb
route:     $(BUILD)/6_route.odb
eco:       $(BUILD)/6_eco.odb

# Feed points of the IR drop check, from the power grid
feeds: $(BUILD)/3_pdn.odb
	openroad -no_init -exit -threads 1 -log $(LOGS)/feeds.log flow/feeds.tcl

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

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
	@mkdir -p build
	$(MAKE) -j 2 -O bench-base bench-final THREADS=$(BENCH_THREADS)

bench-base bench-final:
	$(MAKE) bench REVISION=$(@:bench-%=%)

# Once the base revision is placed, its checks run beside the bench of
# the final revision, on half the threads each.
ci: $(BUILD)/4_place.odb
	$(MAKE) -j 2 -O ci-bench bench-final THREADS=$(BENCH_THREADS)
	$(MAKE) xcheck check scan early reset-paths

# make signoff builds and signs off both revisions. The base and final
# layouts are built side by side, and each revision's checks and sign-off
# run start when both layouts are ready. Each revision's make runs one job
# at a time, since its stages set their own thread counts.
SIGNOFF_THREADS := 6

signoff:
	@mkdir -p build
	$(MAKE) -j 2 signoff-base signoff-final

layout-base layout-final:
	$(MAKE) -j 1 finish REVISION=$(@:layout-%=%)

# The final revision's frozen pins and outline come from the base layout.
signoff-base:  layout-base
signoff-final: layout-base layout-final

signoff-base signoff-final:
	$(MAKE) -j 1 signoff-one REVISION=$(@:signoff-%=%) THREADS=$(SIGNOFF_THREADS)

signoff-one: check xcheck scan $(BUILD)/1_synth.v $(BUILD)/6_final.odb views readviews
	$(MAKE) reset-paths RESET_NETLIST=$(VIEWS)/rtr_core.v
	$(MAKE) -j 2 -O signoff-run antenna-gds

# The antenna check of the GDS runs beside the sign-off run.
signoff-run:
	signoff run $(CONFIG) -D revision=$(REVISION) -j $(THREADS) --record

# DRC of the final layout with the kit's extra rules, which the whole
# sign-off run leaves out above 10,000 cells. It runs for about two hours.
drc-extra: $(BUILD)/6_final.odb
	sed 's/^extra_rules = false/extra_rules = true/' $(CONFIG) > $(BUILD)/drc_extra.toml
	grep -q '^extra_rules = true' $(BUILD)/drc_extra.toml
	signoff run $(BUILD)/drc_extra.toml -D revision=$(REVISION) -j $(THREADS) --only drc --out $(BUILD)/drc_extra

# Antenna ratios of the GDS with the metal and gates inside the SRAMs,
# which the sign-off run's antenna check does not see, by the kit's deck
# counting a diode or driver only from the metal that joins it. Outputs
# in build/antenna/REVISION. ANTENNA_ARGS="--plant unprotected" runs it
# on a small spoiled layout as a self-test, which needs no layout. It
# runs for about half an hour (28 and 33 minutes in run r43).
antenna-gds: $(if $(ANTENNA_ARGS),,$(BUILD)/6_final.odb)
	tests/antenna/run.sh $(ANTENNA_ARGS)

# Four-state reset check in Icarus, outputs in build/xcheck/REVISION. A
# plusarg such as XCHECK_ARGS=+plant=no_reset spoils one input as a
# self-test.
xcheck: $(filter build/%,$(DESIGN))
	tests/xcheck/run.sh $(XCHECK_ARGS)

# Paths from rst_n to the table SRAM pins in mode func, on the synthesized
# netlist or the one that RESET_NETLIST names. RESET_NETLIST set to a
# netlist of release 1.2 shows the check failing.
RESET_NETLIST ?= $(BUILD)/1_synth.v

reset-paths: $(RESET_NETLIST)
	RESET_NETLIST=$(RESET_NETLIST) sta -no_init -exit flow/reset_paths.tcl 2>&1 | tee $(LOGS)/reset_paths.log
	grep -q '^reset_paths: PASS' $(LOGS)/reset_paths.log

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
