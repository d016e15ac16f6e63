THREADS ?= 8
YOSYS_THREADS ?= 4
OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build

export TMPDIR := /tmp

# configuration
# 8lane is release 1.x (one lane a partition), 16lane the derivative with two; both build from
# the same rtl, the derivative with SDM_TWO_LANES defined, each level in a build folder of its own
CONFIG ?= 8lane
ifeq ($(CONFIG),8lane)
PARTITION := sdm_partition
TOP := frombork_sdm
RTL_DEFINES :=
FLAT_TIMING_JOBS ?= 4
else ifeq ($(CONFIG),16lane)
PARTITION := sdm_partition_2lane
TOP := frombork_sdm_16lane
RTL_DEFINES := SDM_TWO_LANES
# each flat timing session of eight 2-lane partitions held 5.8 GB while loading, against 3.4 GB at one lane
# (run 37), and 8.8 GB once timed (run 57); two side by side, beside the top's sign-off (10 GB, with two
# equivalence runs of 5.9 GB each) and the flat simulations (5.1 GB), filled the machine's 47 GB and the
# kernel ended one (run 57), so the nine mode and corner sessions run one at a time
FLAT_TIMING_JOBS ?= 1
else
$(error CONFIG is 8lane or 16lane, not $(CONFIG))
endif
export PARTITION TOP RTL_DEFINES FLAT_TIMING_JOBS

RTL_HEADERS := rtl/sdm_config.svh
PARTITION_RTL ?= rtl/sdm_pkg.sv $(filter-out rtl/sdm_pkg.sv,$(wildcard rtl/*.sv))
TOP_RTL ?= $(PARTITION_RTL)

LIB_COPIES := $(patsubst %.gz,build/lib/%,$(notdir $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[STF][STF]_nldm_2*.lib.gz))) \
              $(addprefix build/lib/,$(notdir $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_[STF][STF]_nldm_220123.lib)))

.PHONY: all pictures partition-place top-place ci check-targets test signoff pin-order flat-sim flat-timing clean libs \
        partition-synth partition-scan partition-floorplan partition-macros partition-pins partition-pdn \
        partition-global-place partition-report partition-views \
        partition-stitch partition-cts partition-grt partition-route partition-gds \
        partition-eco partition-extract top-eco top-eco-fix top-eco-final top-synth top-scan top-floorplan top-macros top-pins top-pdn top-global-place top-report \
        top-stitch top-cts top-grt top-route top-extract top-gds

all: partition-place top-place

# run-time copies of the kit's liberty
libs: $(LIB_COPIES)

# each copy is written under a name of its own and then renamed, so that two makes that share
# build/lib never meet in one half-written file
build/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.$$$$.tmp && mv -f $@.$$$$.tmp $@

build/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@.$$$$.tmp && mv -f $@.$$$$.tmp $@

# content stamps
# a stage is redone when the content of a source changes, not its date
SUMS := $(BUILD)/sums
sums = $(addprefix $(SUMS)/,$(addsuffix .md5,$(1)))

$(SUMS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

.PHONY: FORCE
FORCE:

.PRECIOUS: $(SUMS)/%.md5

# stage runner: each stage reads the previous checkpoint and writes its own
openroad_stage_command = DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) $(OPENROAD) -no_init -exit -threads $(THREADS) \
	  -log $(BUILD)/$(1)/$(3).log flow/$(2).tcl

define openroad_stage
	@mkdir -p $(@D)
	$(call openroad_stage_command,$(1),$(2),$(2))
endef

FLOW_COMMON := flow/platform.tcl flow/common.tcl

# partition
PARTITION_DIR := $(BUILD)/$(PARTITION)
PARTITION_SDC := constraints/sdm_partition.sdc constraints/sdm_partition_scan.sdc

$(PARTITION_DIR)/synth.v: $(call sums,$(PARTITION_RTL) $(RTL_HEADERS)) $(call sums,flow/synth.tcl) $(call sums,flow/platform.tcl) | $(LIB_COPIES)
	@mkdir -p $(@D)
	DESIGN=$(PARTITION) OUT_DIR=$(@D) YOSYS_THREADS=$(YOSYS_THREADS) RTL_FILES="$(PARTITION_RTL)" \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl

$(PARTITION_DIR)/scan.odb: $(PARTITION_DIR)/synth.v $(call sums,flow/scan_swap.tcl) $(call sums,$(FLOW_COMMON))
	$(call openroad_stage,$(PARTITION),scan_swap)

$(PARTITION_DIR)/floorplan.odb: $(PARTITION_DIR)/scan.odb $(call sums,flow/floorplan.tcl) $(call sums,$(FLOW_COMMON)) $(call sums,$(PARTITION_SDC))
	$(call openroad_stage,$(PARTITION),floorplan)

$(PARTITION_DIR)/macros.odb: $(PARTITION_DIR)/floorplan.odb $(call sums,flow/macros.tcl) $(call sums,$(FLOW_COMMON))
	$(call openroad_stage,$(PARTITION),macros)

$(PARTITION_DIR)/pdn.odb: $(PARTITION_DIR)/macros.odb $(call sums,flow/pdn.tcl) $(call sums,$(FLOW_COMMON))
	$(call openroad_stage,$(PARTITION),pdn)

$(PARTITION_DIR)/pins.odb: $(PARTITION_DIR)/pdn.odb $(call sums,flow/pins.tcl) $(call sums,$(FLOW_COMMON))
	$(call openroad_stage,$(PARTITION),pins)

$(PARTITION_DIR)/global_place.odb: $(PARTITION_DIR)/pins.odb $(call sums,flow/global_place.tcl) $(call sums,$(FLOW_COMMON)) $(call sums,$(PARTITION_SDC))
	$(call openroad_stage,$(PARTITION),global_place)

$(PARTITION_DIR)/place.odb: $(PARTITION_DIR)/global_place.odb $(call sums,flow/place.tcl) $(call sums,$(FLOW_COMMON)) $(call sums,$(PARTITION_SDC))
	$(call openroad_stage,$(PARTITION),place)

$(PARTITION_DIR)/place_timing.rpt: $(PARTITION_DIR)/place.odb $(call sums,flow/report.tcl) $(call sums,$(FLOW_COMMON)) $(call sums,$(PARTITION_SDC))
	$(call openroad_stage,$(PARTITION),report)

$(PARTITION_DIR)/stitch.odb: $(PARTITION_DIR)/place.odb $(call sums,flow/scan_stitch.tcl) $(call sums,$(FLOW_COMMON))
	$(call openroad_stage,$(PARTITION),scan_stitch)

$(PARTITION_DIR)/cts.odb: $(PARTITION_DIR)/stitch.odb $(call sums,flow/cts.tcl) $(call sums,$(FLOW_COMMON)) $(call sums,$(PARTITION_SDC))
	$(call openroad_stage,$(PARTITION),cts)

$(PARTITION_DIR)/grt.odb: $(PARTITION_DIR)/cts.odb $(call sums,flow/global_route.tcl) $(call sums,$(FLOW_COMMON)) $(call sums,$(PARTITION_SDC))
	$(call openroad_stage,$(PARTITION),global_route)

$(PARTITION_DIR)/route.odb: $(PARTITION_DIR)/grt.odb $(call sums,flow/route.tcl) $(call sums,$(FLOW_COMMON)) $(call sums,$(PARTITION_SDC))
	$(call openroad_stage,$(PARTITION),route)

$(PARTITION_DIR)/final.odb: $(PARTITION_DIR)/route.odb $(call sums,flow/eco.tcl) $(call sums,$(FLOW_COMMON)) $(call sums,$(PARTITION_SDC))
	$(call openroad_stage,$(PARTITION),eco)

$(PARTITION_DIR)/final.gds: $(PARTITION_DIR)/final.odb $(call sums,flow/gds.py)
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(PARTITION_DIR)/final.def -rd gds_file=$@ \
	  -rd lef_files="$(KIT_LEFS)" -rd cell_gds="$(KIT_GDS)" -rd layer_map=$(PLATFORM_DIR)/KLayout/asap7.lyt

$(PARTITION_DIR)/final.spef: $(PARTITION_DIR)/final.odb $(call sums,flow/extract.tcl)
	$(call openroad_stage,$(PARTITION),extract)

$(PARTITION_DIR)/final.v: $(PARTITION_DIR)/final.spef

partition-synth: $(PARTITION_DIR)/synth.v
partition-scan: $(PARTITION_DIR)/scan.odb
partition-floorplan: $(PARTITION_DIR)/floorplan.odb
partition-macros: $(PARTITION_DIR)/macros.odb
partition-pins: $(PARTITION_DIR)/pins.odb
partition-pdn: $(PARTITION_DIR)/pdn.odb
partition-global-place: $(PARTITION_DIR)/global_place.odb
partition-place: $(PARTITION_DIR)/place_timing.rpt $(PARTITION_DIR)/place.png
partition-report: $(PARTITION_DIR)/place_timing.rpt
partition-stitch: $(PARTITION_DIR)/stitch.odb
partition-cts: $(PARTITION_DIR)/cts.odb
partition-grt: $(PARTITION_DIR)/grt.odb
partition-route: $(PARTITION_DIR)/route.odb
partition-eco: $(PARTITION_DIR)/final.odb
partition-gds: $(PARTITION_DIR)/final.gds
partition-extract: $(PARTITION_DIR)/final.spef

# partition views for the top
# one session a corner, from the routed partition and its parasitics
$(PARTITION_DIR)/$(PARTITION)_%.lib: $(PARTITION_DIR)/final.spef $(call sums,flow/views.tcl) $(call sums,$(FLOW_COMMON)) $(call sums,$(PARTITION_SDC))
	CORNER=$* $(call openroad_stage_command,$(PARTITION),views,views_$*)

$(PARTITION_DIR)/$(PARTITION).lef: $(PARTITION_DIR)/$(PARTITION)_SS.lib

PARTITION_VIEWS := $(PARTITION_DIR)/$(PARTITION).lef $(PARTITION_DIR)/$(PARTITION)_SS.lib \
                   $(PARTITION_DIR)/$(PARTITION)_FF.lib $(PARTITION_DIR)/$(PARTITION)_TT.lib

partition-views: $(PARTITION_VIEWS)

# pin order of the routed partition, a hand-off file kept in doc/handoff
# both levels' pin orders, kept in doc/handoff; the top's is written once the top is routed
pin-order: $(PARTITION_DIR)/final.odb $(BUILD)/$(TOP)/final.odb $(PARTITION_VIEWS)
	DESIGN=$(PARTITION) OUT_DIR=$(PARTITION_DIR) PIN_ORDER=doc/handoff/$(PARTITION)_pin_order.txt \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(PARTITION_DIR)/pin_order.log flow/pin_order.tcl
	DESIGN=$(TOP) OUT_DIR=$(BUILD)/$(TOP) PIN_ORDER=doc/handoff/$(TOP)_pin_order.txt \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/$(TOP)/pin_order.log flow/pin_order.tcl

# top
TOP_DIR := $(BUILD)/$(TOP)
TOP_SDC := constraints/frombork_sdm.sdc constraints/frombork_sdm_scan.sdc
$(TOP_DIR)/synth.v: $(call sums,$(TOP_RTL) $(RTL_HEADERS)) $(call sums,flow/synth.tcl) $(call sums,flow/platform.tcl) | $(LIB_COPIES)
	@mkdir -p $(@D)
	DESIGN=$(TOP) OUT_DIR=$(@D) YOSYS_THREADS=$(YOSYS_THREADS) BLACK_BOXES=$(PARTITION) RTL_FILES="$(TOP_RTL)" \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl

$(TOP_DIR)/scan.odb: $(TOP_DIR)/synth.v $(PARTITION_VIEWS) $(call sums,flow/scan_swap.tcl) $(call sums,$(FLOW_COMMON))
	$(call openroad_stage,$(TOP),scan_swap)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/scan.odb $(call sums,flow/top_floorplan.tcl) $(call sums,$(FLOW_COMMON)) $(call sums,$(TOP_SDC))
	$(call openroad_stage,$(TOP),top_floorplan)

$(TOP_DIR)/macros.odb: $(TOP_DIR)/floorplan.odb $(call sums,flow/top_macros.tcl) $(call sums,$(FLOW_COMMON))
	$(call openroad_stage,$(TOP),top_macros)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/macros.odb $(call sums,flow/top_pdn.tcl) $(call sums,$(FLOW_COMMON))
	$(call openroad_stage,$(TOP),top_pdn)

$(TOP_DIR)/pins.odb: $(TOP_DIR)/pdn.odb $(call sums,flow/top_pins.tcl) $(call sums,$(FLOW_COMMON))
	$(call openroad_stage,$(TOP),top_pins)

$(TOP_DIR)/global_place.odb: $(TOP_DIR)/pins.odb $(call sums,flow/global_place.tcl) $(call sums,$(FLOW_COMMON)) $(call sums,$(TOP_SDC))
	$(call openroad_stage,$(TOP),global_place)

$(TOP_DIR)/place.odb: $(TOP_DIR)/global_place.odb $(call sums,flow/place.tcl) $(call sums,$(FLOW_COMMON)) $(call sums,$(TOP_SDC))
	$(call openroad_stage,$(TOP),place)

$(TOP_DIR)/place_timing.rpt: $(TOP_DIR)/place.odb $(call sums,flow/report.tcl) $(call sums,$(FLOW_COMMON)) $(call sums,$(TOP_SDC))
	$(call openroad_stage,$(TOP),report)

$(TOP_DIR)/stitch.odb: $(TOP_DIR)/place.odb $(call sums,flow/scan_stitch.tcl) $(call sums,$(FLOW_COMMON))
	$(call openroad_stage,$(TOP),scan_stitch)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/stitch.odb $(call sums,flow/top_cts.tcl) $(call sums,$(FLOW_COMMON)) $(call sums,$(TOP_SDC))
	$(call openroad_stage,$(TOP),top_cts)

$(TOP_DIR)/grt.odb: $(TOP_DIR)/cts.odb $(call sums,flow/global_route.tcl) $(call sums,$(FLOW_COMMON)) $(call sums,$(TOP_SDC))
	$(call openroad_stage,$(TOP),global_route)

$(TOP_DIR)/route.odb: $(TOP_DIR)/grt.odb $(call sums,flow/route.tcl) $(call sums,$(FLOW_COMMON)) $(call sums,$(TOP_SDC))
	$(call openroad_stage,$(TOP),route)

$(TOP_DIR)/eco.odb: $(TOP_DIR)/route.odb $(call sums,flow/eco.tcl) $(call sums,$(FLOW_COMMON)) $(call sums,$(TOP_SDC))
	$(call openroad_stage,$(TOP),eco)

# the top's last slew and hold misses, repaired in two rounds, each on the previous stage's own
# extraction
$(TOP_DIR)/eco_fix.odb: $(TOP_DIR)/eco.odb $(call sums,flow/eco_fix.tcl) $(call sums,$(FLOW_COMMON)) $(call sums,$(TOP_SDC))
	@mkdir -p $(@D)
	ECO_FROM=eco ECO_TO=eco_fix $(call openroad_stage_command,$(TOP),eco_fix,eco_fix)

$(TOP_DIR)/final.odb: $(TOP_DIR)/eco_fix.odb $(call sums,flow/eco_fix.tcl flow/eco_split.tcl) $(call sums,$(FLOW_COMMON)) $(call sums,$(TOP_SDC))
	@mkdir -p $(@D)
	ECO_FROM=eco_fix ECO_TO=final $(call openroad_stage_command,$(TOP),eco_fix,eco_final)

$(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb $(call sums,flow/extract.tcl)
	$(call openroad_stage,$(TOP),extract)

$(TOP_DIR)/final.v: $(TOP_DIR)/final.spef

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(PARTITION_DIR)/final.gds $(call sums,flow/gds.py)
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(TOP_DIR)/final.def -rd gds_file=$@ \
	  -rd lef_files="$(KIT_LEFS) $(abspath $(PARTITION_DIR)/$(PARTITION).lef)" \
	  -rd cell_gds="$(KIT_GDS) $(PARTITION_DIR)/final.gds" -rd layer_map=$(PLATFORM_DIR)/KLayout/asap7.lyt

top-synth: $(TOP_DIR)/synth.v
top-scan: $(TOP_DIR)/scan.odb
top-floorplan: $(TOP_DIR)/floorplan.odb
top-macros: $(TOP_DIR)/macros.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-pins: $(TOP_DIR)/pins.odb
top-global-place: $(TOP_DIR)/global_place.odb
top-place: $(TOP_DIR)/place_timing.rpt $(TOP_DIR)/place.png
top-report: $(TOP_DIR)/place_timing.rpt
top-stitch: $(TOP_DIR)/stitch.odb
top-cts: $(TOP_DIR)/cts.odb
top-grt: $(TOP_DIR)/grt.odb
top-route: $(TOP_DIR)/route.odb
top-eco: $(TOP_DIR)/eco.odb
top-eco-fix: $(TOP_DIR)/eco_fix.odb
top-eco-final: $(TOP_DIR)/final.odb
top-extract: $(TOP_DIR)/final.spef
top-gds: $(TOP_DIR)/final.gds

# layout pictures
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_[LRS]*_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[LRS]*_220121a.gds)

$(PARTITION_DIR)/place.png: $(PARTITION_DIR)/place_timing.rpt $(call sums,flow/picture.py)
	$(KLAYOUT) -zz -r flow/picture.py -rd def_file=$(PARTITION_DIR)/place.def -rd png_file=$@ -rd lef_files="$(KIT_LEFS)"

$(TOP_DIR)/place.png: $(TOP_DIR)/place_timing.rpt $(call sums,flow/picture.py)
	$(KLAYOUT) -zz -r flow/picture.py -rd def_file=$(TOP_DIR)/place.def -rd png_file=$@ \
	  -rd lef_files="$(KIT_LEFS) $(abspath $(PARTITION_DIR)/$(PARTITION).lef)"

# the routed pictures kept in doc/images, from each level's final def
.PHONY: partition-picture
partition-picture: $(PARTITION_DIR)/final.def
	$(KLAYOUT) -zz -r flow/picture.py -rd def_file=$(PARTITION_DIR)/final.def -rd png_file=doc/images/$(PARTITION)_route.png \
	  -rd lef_files="$(KIT_LEFS)"

pictures: partition-picture $(TOP_DIR)/final.def
	$(KLAYOUT) -zz -r flow/picture.py -rd def_file=$(TOP_DIR)/final.def -rd png_file=doc/images/$(TOP)_route.png \
	  -rd lef_files="$(KIT_LEFS) $(abspath $(PARTITION_DIR)/$(PARTITION).lef)"

# continuous integration: the partition through global placement
ci: $(PARTITION_DIR)/global_place.odb
	$(call openroad_stage,$(PARTITION),ci_check)
	@if grep -E '^\[WARNING STA-[0-9]+\].*not found' $(PARTITION_DIR)/ci_check.log; then \
	  echo "ci: a constraint matches nothing"; exit 1; fi
	cd $(CURDIR) && CHECK_STAGE=global_place DESIGN=$(PARTITION) OUT_DIR=$(PARTITION_DIR) $(OPENROAD) -no_init -exit \
	  -threads $(THREADS) -log $(PARTITION_DIR)/check_targets.log flow/check_targets.tcl

# floorplan and scan targets of the placed levels
check-targets: $(PARTITION_DIR)/place.odb $(TOP_DIR)/place.odb
	cd $(CURDIR) && DESIGN=$(PARTITION) OUT_DIR=$(PARTITION_DIR) $(OPENROAD) -no_init -exit -threads $(THREADS) \
	  -log $(PARTITION_DIR)/check_targets.log flow/check_targets.tcl
	cd $(CURDIR) && DESIGN=$(TOP) OUT_DIR=$(TOP_DIR) $(OPENROAD) -no_init -exit -threads $(THREADS) \
	  -log $(TOP_DIR)/check_targets.log flow/check_targets.tcl

# the test command of the README: model, vectors, sign-off of function at every level of both
# configurations, each partition's flow through global placement, early sign-off of every level and
# the four-state runs
# only the early runs wait for a build, so the steps run side by side; the tops' function runs, whose
# mutants take longest, start first and keep the most cores
SIGNOFF_CORES ?= 8
TEST_CORES ?= 3
TEST_TOP_CORES_8LANE ?= 4
TEST_TOP_CORES_16LANE ?= 6
TEST_PARTITION_CORES ?= 2
TEST_JOBS ?= 6
CONFIG_STEPS := function-top function-partition early-partition early-top fourstate
TEST_STEPS := $(CONFIG_STEPS:%=test-16lane-%) $(CONFIG_STEPS:%=test-8lane-%) test-model

.PHONY: $(TEST_STEPS) $(addprefix test-,$(CONFIG_STEPS))

# the shared copies of the kit's liberty are made once, before the steps that share them start
test: libs
	$(MAKE) --jobs=$(TEST_JOBS) --keep-going --output-sync=target --no-print-directory $(TEST_STEPS)

$(CONFIG_STEPS:%=test-8lane-%): test-8lane-%:
	$(MAKE) --no-print-directory CONFIG=8lane THREADS=$(TEST_CORES) YOSYS_THREADS=$(TEST_CORES) \
	  SIGNOFF_CORES=$(TEST_TOP_CORES_8LANE) TEST_CORES=$(TEST_PARTITION_CORES) test-$*

$(CONFIG_STEPS:%=test-16lane-%): test-16lane-%:
	$(MAKE) --no-print-directory CONFIG=16lane THREADS=$(TEST_CORES) YOSYS_THREADS=$(TEST_CORES) \
	  SIGNOFF_CORES=$(TEST_TOP_CORES_16LANE) TEST_CORES=$(TEST_PARTITION_CORES) test-$*

test-model:
	python3 -m unittest discover -s model
	python3 model/gen_vectors.py --check
	python3 tests/gen_scenarios.py --check

test-function-top:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-$(TOP)

test-function-partition:
	signoff run signoff/$(PARTITION).toml --only lock,design,bench,coverage,mutants -j $(TEST_CORES) --out $(BUILD)/signoff/ci-$(PARTITION)

test-early-partition: ci
	signoff run signoff/$(PARTITION).toml --early $(PARTITION_DIR)/global_place.odb -j $(TEST_CORES) --out $(BUILD)/signoff/ci-$(PARTITION).early

test-early-top: $(TOP_DIR)/synth.v
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/synth.v -j $(TEST_CORES) --out $(BUILD)/signoff/ci-$(TOP).early

test-fourstate:
	tests/fourstate/run.sh

# flat scan shift and memory bist simulations of the assembled netlists
flat-sim: $(PARTITION_DIR)/final.v $(TOP_DIR)/final.v
	tests/flat/run.sh

# flat timing across both levels, every mode, one corner a session
flat-timing: $(PARTITION_DIR)/final.v $(PARTITION_DIR)/final.spef $(TOP_DIR)/final.v $(TOP_DIR)/final.spef | $(LIB_COPIES)
	flow/flat_timing.sh

# every level from its sources to gds, the sign-off command at each level and the project's own
# checks; it takes hours and runs outside ci
# the partition's sign-off runs while the top is built, and the flat checks beside the top's sign-off;
# RECORD=1 writes each level's figures to runs/signoff.csv, and RELEASE=1 runs the sign-off command's
# release bars instead
PARTITION_SIGNOFF_CORES ?= 4
SIGNOFF_GROUPS := signoff-partition signoff-top signoff-flat

.PHONY: $(SIGNOFF_GROUPS)

# a group that cannot build leaves no verdicts, so an earlier run's verdicts go first
VERDICT_SUFFIX := $(TOP:frombork_sdm%=%)

signoff:
	rm -f $(foreach group,partition top flat verdict,$(BUILD)/signoff/verdicts-$(group)$(VERDICT_SUFFIX).txt)
	$(MAKE) --jobs=3 --keep-going $(SIGNOFF_GROUPS); \
	BUILD=$(BUILD) flow/signoff.sh verdict

signoff-partition: $(PARTITION_DIR)/final.gds $(PARTITION_DIR)/final.v $(PARTITION_VIEWS) | $(LIB_COPIES)
	BUILD=$(BUILD) THREADS=$(THREADS) SIGNOFF_CORES=$(PARTITION_SIGNOFF_CORES) RECORD=$(RECORD) RELEASE=$(RELEASE) flow/signoff.sh partition

# the top's check of its levels reads the partition's finished run
signoff-top: signoff-partition $(TOP_DIR)/final.gds $(TOP_DIR)/final.v
	BUILD=$(BUILD) THREADS=$(THREADS) SIGNOFF_CORES=$(SIGNOFF_CORES) RECORD=$(RECORD) RELEASE=$(RELEASE) flow/signoff.sh top

signoff-flat: $(PARTITION_DIR)/final.v $(PARTITION_DIR)/final.spef $(TOP_DIR)/final.v $(TOP_DIR)/final.spef | $(LIB_COPIES)
	BUILD=$(BUILD) THREADS=2 flow/signoff.sh flat

# hand-off views for chip integration, from the final databases into build/handoff/LEVEL
# the partition's abstract and liberty are the views that the top was built with; each sdc is read
# back in plain sta before the views count as built
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func mbist shift
HANDOFF_CORNERS := SS FF TT
HANDOFF_PARTITION := $(HANDOFF)/$(PARTITION)
HANDOFF_TOP := $(HANDOFF)/$(TOP)
HANDOFF_CHECK := flow/handoff_check.sh flow/handoff_check.tcl flow/platform.tcl
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .lef $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) \
                $(HANDOFF_MODES:%=_%.sdc) _pin_order.txt) $(HANDOFF)/$(1)/sdc_check.log

define handoff_copy
	@mkdir -p $(@D)
	cp $< $@
endef

$(HANDOFF_PARTITION)/$(PARTITION).gds: $(PARTITION_DIR)/final.gds
	$(handoff_copy)

$(HANDOFF_PARTITION)/$(PARTITION).lef: $(PARTITION_DIR)/$(PARTITION).lef
	$(handoff_copy)

$(HANDOFF_PARTITION)/$(PARTITION)_%.lib: $(PARTITION_DIR)/$(PARTITION)_%.lib
	$(handoff_copy)

# the kit has one set of extraction rules, so one extraction serves every corner
$(HANDOFF_PARTITION)/$(PARTITION)_%.spef: $(PARTITION_DIR)/final.spef
	$(handoff_copy)

$(HANDOFF_PARTITION)/$(PARTITION)_pin_order.txt: $(PARTITION_DIR)/final.odb $(call sums,flow/pin_order.tcl)
	@mkdir -p $(@D)
	PIN_ORDER=$@ $(call openroad_stage_command,$(PARTITION),pin_order,handoff_pin_order)

$(HANDOFF_PARTITION)/$(PARTITION).v: $(PARTITION_DIR)/final.odb $(call sums,flow/handoff_netlist.tcl)
	@mkdir -p $(@D)
	NETLIST=$@ $(call openroad_stage_command,$(PARTITION),handoff_netlist,handoff_netlist)

$(HANDOFF_PARTITION)/$(PARTITION)_%.sdc: $(PARTITION_DIR)/final.odb $(PARTITION_DIR)/final.spef $(call sums,flow/handoff_sdc.tcl) \
                                         $(call sums,$(FLOW_COMMON)) $(call sums,$(PARTITION_SDC))
	@mkdir -p $(@D)
	MODE=$* SDC_OUT=$@ $(call openroad_stage_command,$(PARTITION),handoff_sdc,handoff_sdc_$*)

$(HANDOFF_PARTITION)/sdc_check.log: $(HANDOFF_MODES:%=$(HANDOFF_PARTITION)/$(PARTITION)_%.sdc) $(HANDOFF_PARTITION)/$(PARTITION).v \
                                    $(call sums,$(HANDOFF_CHECK)) | $(LIB_COPIES)
	flow/handoff_check.sh $(PARTITION) $(@D) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

$(HANDOFF_TOP)/$(TOP).gds: $(TOP_DIR)/final.gds
	$(handoff_copy)

$(HANDOFF_TOP)/$(TOP)_%.spef: $(TOP_DIR)/final.spef
	$(handoff_copy)

# one corner a session, as for the partition; the slow session also writes the abstract
$(HANDOFF_TOP)/$(TOP)_%.lib: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(PARTITION_VIEWS) $(call sums,flow/handoff_views.tcl) \
                             $(call sums,$(FLOW_COMMON)) $(call sums,$(TOP_SDC))
	@mkdir -p $(@D)
	CORNER=$* HANDOFF_DIR=$(@D) $(call openroad_stage_command,$(TOP),handoff_views,handoff_views_$*)

$(HANDOFF_TOP)/$(TOP).lef: $(HANDOFF_TOP)/$(TOP)_SS.lib

$(HANDOFF_TOP)/$(TOP)_pin_order.txt: $(TOP_DIR)/final.odb $(PARTITION_VIEWS) $(call sums,flow/pin_order.tcl)
	@mkdir -p $(@D)
	PIN_ORDER=$@ $(call openroad_stage_command,$(TOP),pin_order,handoff_pin_order)

$(HANDOFF_TOP)/$(TOP).v: $(TOP_DIR)/final.odb $(PARTITION_VIEWS) $(call sums,flow/handoff_netlist.tcl)
	@mkdir -p $(@D)
	NETLIST=$@ $(call openroad_stage_command,$(TOP),handoff_netlist,handoff_netlist)

$(HANDOFF_TOP)/$(TOP)_%.sdc: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(PARTITION_VIEWS) $(call sums,flow/handoff_sdc.tcl) \
                             $(call sums,$(FLOW_COMMON)) $(call sums,$(TOP_SDC))
	@mkdir -p $(@D)
	MODE=$* SDC_OUT=$@ $(call openroad_stage_command,$(TOP),handoff_sdc,handoff_sdc_$*)

$(HANDOFF_TOP)/sdc_check.log: $(HANDOFF_MODES:%=$(HANDOFF_TOP)/$(TOP)_%.sdc) $(HANDOFF_TOP)/$(TOP).v \
                              $(HANDOFF_PARTITION)/$(PARTITION)_SS.lib $(call sums,$(HANDOFF_CHECK)) | $(LIB_COPIES)
	flow/handoff_check.sh $(TOP) $(@D) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

.PHONY: handoff
handoff: $(call handoff_files,$(PARTITION)) $(call handoff_files,$(TOP))
	@cat $(HANDOFF_PARTITION)/sdc_check.log $(HANDOFF_TOP)/sdc_check.log

clean:
	rm -rf $(PARTITION_DIR) $(BUILD)/$(TOP)

# power of both levels at SS and TT, split into the partitions' cells, the memories and the spine,
# from power-only runs of the sign-off command on the final databases with the workload's activity
POWER_CORNERS := SS TT
POWER_CORES ?= 3

.PHONY: power
power: $(PARTITION_DIR)/final.gds $(TOP_DIR)/final.gds $(PARTITION_VIEWS)
	for corner in $(POWER_CORNERS); do \
	  signoff run signoff/power/partition.toml -D partition=$(PARTITION) -D corner=$$corner -j $(POWER_CORES) --only power \
	    --out $(BUILD)/signoff/$(PARTITION)_power_$$corner > /dev/null || exit 1; \
	  signoff run signoff/power/top.toml -D top=$(TOP) -D partition=$(PARTITION) -D corner=$$corner -j $(POWER_CORES) --only power \
	    --out $(BUILD)/signoff/$(TOP)_power_$$corner > /dev/null || exit 1; \
	  python3 flow/power_split.py $(BUILD)/signoff/$(PARTITION)_power_$$corner/report.json \
	    $(BUILD)/signoff/$(TOP)_power_$$corner/report.json $$corner || exit 1; \
	done
