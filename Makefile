# vcache build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := place

# Threads for Yosys and OpenROAD
NUM_THREADS ?= 8

# Inputs and build folders
DESIGN_JSON ?= design.json
SDC_FILE ?= constraints/vcache_func.sdc
PLATFORM_DIR ?= build/platform
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
FLOW_OVERRIDES ?= flow/part_900.tcl
PLATFORM_TCL := $(PLATFORM_DIR)/platform.tcl
NETLIST := $(SYNTH_DIR)/vcache.v
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
REPORTS := $(FLOW_DIR)/reports
export NUM_THREADS DESIGN_JSON SDC_FILE PLATFORM_TCL SYNTH_DIR FLOW_DIR FLOW_OVERRIDES

# Yosys's ABC hangs where TMPDIR is long
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
STAMP := python3 scripts/stamp.py
SETTINGS := flow/settings.tcl
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

.PHONY: platform check-platform synth floorplan ci-flow place cts groute route eco gds picture check-floorplan check-straps \
  check-floorplan-bad check-straps-bad check-flow-bad pin-orders check-pin-orders check-pin-orders-bad FORCE
FORCE:

# Platform
-include $(PLATFORM_DIR)/platform.mk
PLATFORM_FILES := $(PLATFORM_TCL) $(PLATFORM_DIR)/tracks.tcl $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LIB_SS) $(RC_SCRIPT)

platform:
	python3 platform/make_platform.py $(PLATFORM_DIR)
	python3 platform/check_platform.py $(PLATFORM_DIR)

check-platform:
	python3 platform/check_platform.py $(PLATFORM_DIR)

$(PLATFORM_TCL) $(PLATFORM_DIR)/platform.mk $(PLATFORM_DIR)/tracks.tcl &: $(wildcard platform/*.py)
	python3 platform/make_platform.py $(PLATFORM_DIR)
	python3 platform/check_platform.py $(PLATFORM_DIR)

$(STAMPS)/platform.sha: $(PLATFORM_FILES) FORCE
	@$(STAMP) $@ $(PLATFORM_FILES)

# Synthesis
synth: $(NETLIST)

SYNTH_INPUTS := $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl $(PLATFORM_FILES)

# A speed grade's override file is stamped by section, as the settings are, so that a stage reruns only when a
# section that it reads changes
OVERRIDE_SECTIONS = $(if $(FLOW_OVERRIDES),--optional-sections $(FLOW_OVERRIDES) $(1))

$(SYNTH_DIR)/synth.sha: $(SYNTH_INPUTS) $(FLOW_OVERRIDES) FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS) --sections $(SETTINGS) design+synthesis $(call OVERRIDE_SECTIONS,design+synthesis)

$(NETLIST): $(SYNTH_DIR)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	yosys -c flow/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E '^ +[0-9]+ .* cells$$|Chip area' $(SYNTH_DIR)/stat.txt

# OpenROAD stages: checkpoint, script, inputs beside the common ones, settings sections
COMMON_INPUTS := flow/load.tcl $(STAMPS)/platform.sha
SHIFT_SDC = $(dir $(SDC_FILE))vcache_shift.sdc
FLOORPLAN_SECTIONS := design+synthesis+floorplan+pins

define stage
$(STAMPS)/$(1).sha: $(3) $(COMMON_INPUTS) $(FLOW_OVERRIDES) FORCE
	@$$(STAMP) $$@ $(3) $(COMMON_INPUTS) --sections $(SETTINGS) $(4) $$(call OVERRIDE_SECTIONS,$(4))

$(FLOW_DIR)/$(1).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(LOGS)
	@echo "stage $(1): $(2), log $(LOGS)/$(1).log"
	$$(OPENROAD) $(2) > $(LOGS)/$(1).log 2>&1 || (grep -v '^\[INFO ODB' $(LOGS)/$(1).log | tail -20; exit 1)
	@cat $(REPORTS)/$(1).txt
endef

$(eval $(call stage,2_floorplan,flow/floorplan.tcl,$(NETLIST) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl handoff/pin_order.tcl $(SDC_FILE),$(FLOORPLAN_SECTIONS)))
$(eval $(call stage,2_scan,flow/scan_swap.tcl,$(FLOW_DIR)/2_floorplan.odb flow/scan_swap.tcl,$(FLOORPLAN_SECTIONS)+scan))
$(eval $(call stage,2_taps,flow/taps.tcl,$(FLOW_DIR)/2_scan.odb flow/taps.tcl,$(FLOORPLAN_SECTIONS)+scan))
$(eval $(call stage,2_pdn,flow/pdn.tcl,$(FLOW_DIR)/2_taps.odb flow/pdn.tcl,$(FLOORPLAN_SECTIONS)+scan+power))
$(eval $(call stage,3_gplace,flow/gplace.tcl,$(FLOW_DIR)/2_pdn.odb flow/gplace.tcl flow/scan_stitch.tcl $(SDC_FILE),$(FLOORPLAN_SECTIONS)+scan+power+placement))
$(eval $(call stage,3_place,flow/place.tcl,$(FLOW_DIR)/3_gplace.odb flow/place.tcl flow/path_classes.tcl $(SDC_FILE),$(FLOORPLAN_SECTIONS)+scan+power+placement))

$(eval $(call stage,4_cts,flow/cts.tcl,$(FLOW_DIR)/3_place.odb flow/cts.tcl flow/path_classes.tcl flow/corners.tcl $(SDC_FILE) $(SHIFT_SDC),$(FLOORPLAN_SECTIONS)+scan+power+placement+clocks))
$(eval $(call stage,5_groute,flow/groute.tcl,$(FLOW_DIR)/4_cts.odb flow/groute.tcl flow/path_classes.tcl flow/corners.tcl $(SDC_FILE) $(SHIFT_SDC),$(FLOORPLAN_SECTIONS)+scan+power+placement+clocks+routing))
$(eval $(call stage,5_route,flow/route.tcl,$(FLOW_DIR)/5_groute.odb flow/route.tcl,$(FLOORPLAN_SECTIONS)+scan+power+placement+clocks+routing+detailed-route))
$(eval $(call stage,5_eco,flow/eco.tcl,$(FLOW_DIR)/5_route.odb flow/eco.tcl flow/clock_leaves.tcl flow/extract.tcl flow/corners.tcl $(SDC_FILE) $(SHIFT_SDC),$(FLOORPLAN_SECTIONS)+scan+power+placement+clocks+routing+detailed-route+eco))
$(eval $(call stage,6_final,flow/finish.tcl,$(FLOW_DIR)/5_eco.odb flow/finish.tcl $(SDC_FILE),$(FLOORPLAN_SECTIONS)+scan+power+placement+clocks+routing))

# GDS from the final DEF, with the kit's cell layouts
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def=$(FLOW_DIR)/6_final.def -rd out=$@ -rd lyt=$(LYT) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" > $(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; exit 1)
	@tail -3 $(LOGS)/6_gds.log

# Checks of the grid and of the floorplan, on the checkpoints
CHECK := openroad -no_init -no_splash -exit

$(REPORTS)/strap_tracks.txt: $(FLOW_DIR)/2_pdn.odb scripts/strap_tracks.tcl
	STRAP_REPORT=$@ $(CHECK) -db $< scripts/strap_tracks.tcl 2>&1 | grep -v '^\[INFO ODB'

$(REPORTS)/check_floorplan_%.txt: $(FLOW_DIR)/%.odb scripts/check_floorplan.tcl $(SETTINGS) $(FLOW_OVERRIDES)
	CHECK_REPORT=$@ $(CHECK) -db $< scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO ODB'

check-straps: $(REPORTS)/strap_tracks.txt

check-floorplan: $(REPORTS)/check_floorplan_2_pdn.txt $(REPORTS)/check_floorplan_3_place.txt

# Targets
floorplan: $(FLOW_DIR)/2_pdn.odb $(REPORTS)/strap_tracks.txt $(REPORTS)/check_floorplan_2_pdn.txt

ci-flow: floorplan $(FLOW_DIR)/3_gplace.odb $(REPORTS)/check_floorplan_3_gplace.txt

place: floorplan $(FLOW_DIR)/3_place.odb $(REPORTS)/check_floorplan_3_place.txt

cts: place $(FLOW_DIR)/4_cts.odb

groute: cts $(FLOW_DIR)/5_groute.odb

route: cts $(FLOW_DIR)/5_route.odb

eco: route $(FLOW_DIR)/5_eco.odb

gds: eco $(FLOW_DIR)/6_final.gds

# Pin orders handed to the neighbours, committed in handoff/ and compared with the floorplan stage's
PIN_ORDER_EDGES := west north south east
PIN_ORDER_DIR ?= handoff

pin-orders: $(FLOW_DIR)/2_floorplan.odb
	for edge in $(PIN_ORDER_EDGES); do cp $(REPORTS)/pin_order_$$edge.txt handoff/; done

check-pin-orders: $(FLOW_DIR)/2_floorplan.odb
	@status=0; \
	for edge in $(PIN_ORDER_EDGES); do \
	  if diff -u $(PIN_ORDER_DIR)/pin_order_$$edge.txt $(REPORTS)/pin_order_$$edge.txt; then \
	    echo "check-pin-orders: $$edge edge matches $(PIN_ORDER_DIR)/pin_order_$$edge.txt"; \
	  else \
	    echo "check-pin-orders: FAIL: $$edge edge differs from $(PIN_ORDER_DIR)/pin_order_$$edge.txt"; status=1; \
	  fi; \
	done; \
	exit $$status

# Layout picture of the latest placed checkpoint
PICTURE_ODB ?= $(FLOW_DIR)/3_place.odb

picture: $(REPORTS)/layout.png

$(REPORTS)/layout.png: $(PICTURE_ODB) scripts/layout_png.tcl
	PICTURE=$@ PICTURE_WIDTH=2400 QT_QPA_PLATFORM=offscreen $(CHECK) -gui -db $< scripts/layout_png.tcl \
	  > $(LOGS)/picture.log 2>&1 || (tail -5 $(LOGS)/picture.log; exit 1)
	@test -s $@ && echo "picture: $@"

# Show each check failing on a bad input: a settings value off the specification, a bank turned away
# from its channel onto its neighbour, a netlist grown past the outline's tolerance, straps at twice the M7
# density, SDC faults, and two pins swapped in a committed pin order
BAD := build/flow_bad

check-floorplan-bad: $(FLOW_DIR)/2_pdn.odb
	@mkdir -p $(BAD)
	echo 'set utilization_target 0.60' > $(BAD)/settings_override.tcl
	! FLOW_OVERRIDES=$(BAD)/settings_override.tcl $(CHECK) -db $< scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO ODB'
	BAD_ODB=$(BAD)/2_pdn_bad.odb $(CHECK) -db $< scripts/bad_floorplan.tcl 2>&1 | grep '^bad floorplan'
	! $(CHECK) -db $(BAD)/2_pdn_bad.odb scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO ODB'
	BAD_ODB=$(BAD)/2_pdn_grown.odb $(CHECK) -db $< scripts/bad_utilization.tcl 2>&1 | grep '^bad utilization'
	! $(CHECK) -db $(BAD)/2_pdn_grown.odb scripts/check_floorplan.tcl > $(BAD)/grown.log 2>&1
	grep 'FAIL utilization' $(BAD)/grown.log
	@echo "check-floorplan-bad: the check failed on all three bad inputs, as it must"

check-straps-bad: $(FLOW_DIR)/2_taps.odb
	@mkdir -p $(BAD)/straps/logs
	cp $(FLOW_DIR)/2_taps.odb $(BAD)/straps/
	FLOW_DIR=$(BAD)/straps FLOW_OVERRIDES=tests/faults/dense_straps.tcl $(OPENROAD) flow/pdn.tcl > $(BAD)/straps/logs/2_pdn.log 2>&1
	! $(CHECK) -db $(BAD)/straps/2_pdn.odb scripts/strap_tracks.tcl 2>&1 | grep -v '^\[INFO ODB'
	@echo "check-straps-bad: the check failed on the dense grid, as it must"

check-pin-orders-bad: $(FLOW_DIR)/2_floorplan.odb
	@mkdir -p $(BAD)/pin_orders
	cp handoff/pin_order_*.txt $(BAD)/pin_orders/
	awk 'NR == 4 { held = $$0; next } NR == 5 { printf "%-20s %s\n", $$1, substr(held, 22); split(held, first); \
	  printf "%-20s %s\n", first[1], substr($$0, 22); next } { print }' handoff/pin_order_west.txt > $(BAD)/pin_orders/pin_order_west.txt
	! $(MAKE) --no-print-directory check-pin-orders PIN_ORDER_DIR=$(BAD)/pin_orders | tee $(BAD)/pin_orders/check.log
	grep -q 'FAIL: west edge differs' $(BAD)/pin_orders/check.log
	@echo "check-pin-orders-bad: the check failed on the swapped pins, as it must"

check-flow-bad: $(NETLIST)
	@mkdir -p $(BAD)/sdc
	cp $(SDC_FILE) $(BAD)/sdc/unmatched.sdc
	echo 'set_false_path -from [get_ports no_such_port]' >> $(BAD)/sdc/unmatched.sdc
	! FLOW_DIR=$(BAD)/sdc SDC_FILE=$(BAD)/sdc/unmatched.sdc $(OPENROAD) flow/floorplan.tcl > $(BAD)/sdc/unmatched.log 2>&1
	grep '^Error' $(BAD)/sdc/unmatched.log
	grep -v 'launch_outputs$$' $(SDC_FILE) > $(BAD)/sdc/unconstrained.sdc
	! FLOW_DIR=$(BAD)/sdc SDC_FILE=$(BAD)/sdc/unconstrained.sdc $(OPENROAD) flow/floorplan.tcl > $(BAD)/sdc/unconstrained.log 2>&1
	grep -B2 '^Error' $(BAD)/sdc/unconstrained.log
	@echo "check-flow-bad: the flow stopped on a constraint that matches nothing and on unconstrained outputs, as it must"

# Hand-off views from the final database
# Each corner is timed in a session of its own, since a second corner loaded beside it gives the fast model the
# slow clock-to-output delays. Sessions run on one thread each, VIEW_JOBS at a time.
VIEWS := build/views
VIEW_MODES := func shift
VIEW_CORNERS := ss tt ff
VIEW_JOBS ?= 4
VIEW_LOGS := $(VIEWS)/logs
VIEW_OPENROAD := NUM_THREADS=1 VIEWS_DIR=$(VIEWS) openroad -no_init -no_splash -threads 1 -exit
VIEW_STA := VIEWS_DIR=$(VIEWS) sta -no_init -no_splash -exit
VIEW_NAMES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),vcache_$(mode)_$(corner)))
VIEW_LIBS := $(VIEW_NAMES:%=$(VIEWS)/%.lib) $(VIEW_NAMES:%=$(VIEWS)/%_early.lib)
VIEW_SDCS := $(VIEW_NAMES:%=$(VIEWS)/%.sdc)
VIEW_FILES := $(VIEWS)/vcache.gds $(VIEWS)/vcache.lef $(VIEWS)/vcache.v $(VIEWS)/vcache_physical.v \
  $(VIEW_CORNERS:%=$(VIEWS)/vcache_%.spef) $(VIEW_SDCS) $(VIEW_LIBS)
FLAT_TABLES := $(VIEW_NAMES:vcache_%=$(VIEWS)/check/flat_%.txt)

.PHONY: views view-files check-views check-views-bad

views: gds
	$(MAKE) -j$(VIEW_JOBS) view-files
	$(MAKE) -j$(VIEW_JOBS) check-views

view-files: $(VIEW_FILES)

$(VIEWS)/vcache.gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/vcache.lef $(VIEWS)/vcache.v $(VIEWS)/vcache_physical.v &: $(FLOW_DIR)/6_final.odb flow/views.tcl flow/load.tcl
	@mkdir -p $(VIEW_LOGS)
	$(VIEW_OPENROAD) flow/views.tcl > $(VIEW_LOGS)/views.log 2>&1 || (tail -20 $(VIEW_LOGS)/views.log; exit 1)
	@grep '^views:' $(VIEW_LOGS)/views.log

# Extract the final wires once: the kit's rules hold one corner, which sign-off applies at SS, TT and FF alike
$(VIEWS)/vcache_ss.spef: $(FLOW_DIR)/6_final.odb flow/extract.tcl flow/load.tcl
	@mkdir -p $(VIEW_LOGS)
	EXTRACT_STAGE=6_final EXTRACT_SPEF=$@ $(VIEW_OPENROAD) flow/extract.tcl > $(VIEW_LOGS)/extract.log 2>&1 \
	  || (tail -20 $(VIEW_LOGS)/extract.log; exit 1)

$(VIEWS)/vcache_tt.spef $(VIEWS)/vcache_ff.spef: $(VIEWS)/vcache_ss.spef
	cp $< $@

# Standalone SDC, timing models and flat port timing of one mode at one corner
define view_timing
$(VIEWS)/vcache_$(1)_$(2).sdc: $(FLOW_DIR)/6_final.odb $(VIEWS)/vcache_$(2).spef $(dir $(SDC_FILE))vcache_$(1).sdc flow/mode_sdc.tcl flow/load.tcl
	@mkdir -p $(VIEW_LOGS)
	VIEWS_MODE=$(1) VIEWS_CORNER=$(2) $(VIEW_OPENROAD) flow/mode_sdc.tcl > $(VIEW_LOGS)/sdc_$(1)_$(2).log 2>&1 \
	  || (tail -20 $(VIEW_LOGS)/sdc_$(1)_$(2).log; exit 1)
	@grep '^mode sdc:' $(VIEW_LOGS)/sdc_$(1)_$(2).log

$(VIEWS)/vcache_$(1)_$(2).lib $(VIEWS)/vcache_$(1)_$(2)_early.lib &: $(FLOW_DIR)/6_final.odb $(VIEWS)/vcache_$(2).spef \
    $(VIEWS)/vcache_$(1)_$(2).sdc flow/timing_model.tcl flow/load.tcl
	@mkdir -p $(VIEW_LOGS)
	VIEWS_MODE=$(1) VIEWS_CORNER=$(2) $(VIEW_OPENROAD) flow/timing_model.tcl > $(VIEW_LOGS)/model_$(1)_$(2).log 2>&1 \
	  || (tail -20 $(VIEW_LOGS)/model_$(1)_$(2).log; exit 1)
	@grep '^timing model:' $(VIEW_LOGS)/model_$(1)_$(2).log

$(VIEWS)/check/flat_$(1)_$(2).txt: $(VIEWS)/vcache.v $(VIEWS)/vcache_$(2).spef $(VIEWS)/vcache_$(1)_$(2).sdc scripts/check_views_flat.tcl
	@mkdir -p $(VIEW_LOGS)
	VIEWS_MODE=$(1) VIEWS_CORNER=$(2) $(VIEW_OPENROAD) scripts/check_views_flat.tcl > $(VIEW_LOGS)/flat_$(1)_$(2).log 2>&1 \
	  || (grep -v '^\[INFO ODB\|^ clkload' $(VIEW_LOGS)/flat_$(1)_$(2).log | tail -20; exit 1)
	@grep '^check views flat:' $(VIEW_LOGS)/flat_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing,$(mode),$(corner)))))

# Read the views back: abstract against netlist, SDC text, SPEF annotation, and each model against flat timing
check-views: $(VIEW_FILES) $(FLAT_TABLES)
	$(VIEW_OPENROAD) scripts/check_views.tcl 2>&1 | grep -v '^\[INFO ODB\|^\[WARNING STA-1212\]'
	status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  VIEWS_MODE=$$mode VIEWS_CORNER=$$corner $(VIEW_STA) scripts/check_views_model.tcl || status=1; done; done; \
	exit $$status
	@echo "check-views: every view reads back"

# Show the read-back failing on bad inputs: a Liberty with one input's setup and hold arcs at zero, an early model with
# the longest clock-to-output delays, models written without the block's derates, an abstract without one pin, and
# FF timing against the SS constraints. A model written without only the SRAMs' extra derate is compared too: no
# port path passes through a macro's delay arc, so it comes out equal to the good model and can't fail.
# The views exist only after routing, which CI does not reach, so this target stays out of make faults.
VIEWS_BAD := build/views_bad
VIEW_BAD_MODEL := VIEWS_DIR=$(VIEWS) VIEWS_CHECK_DIR=$(VIEWS_BAD)/check VIEWS_MODE=func VIEWS_CORNER=ss $(VIEW_STA) \
  scripts/check_views_model.tcl

check-views-bad: $(VIEW_FILES) $(VIEWS)/check/flat_func_ss.txt
	@rm -rf $(VIEWS_BAD)
	@mkdir -p $(VIEWS_BAD)/zeroed $(VIEWS_BAD)/nominal $(VIEWS_BAD)/sram $(VIEWS_BAD)/check
	sed -E '/pin\("idx_valid"\)/,/^    \}/ s/values\("[-0-9.]+"\)/values("0.0")/' $(VIEWS)/vcache_func_ss.lib \
	  > $(VIEWS_BAD)/zeroed/vcache_func_ss.lib
	! cmp -s $(VIEWS)/vcache_func_ss.lib $(VIEWS_BAD)/zeroed/vcache_func_ss.lib
	! VIEWS_LIBRARY=$(VIEWS_BAD)/zeroed/vcache_func_ss.lib $(VIEW_BAD_MODEL) > $(VIEWS_BAD)/zeroed.log 2>&1
	grep 'FAIL input_setup .* at idx_valid' $(VIEWS_BAD)/zeroed.log
	sed '1s/^library (vcache_func_ss)/library (vcache_func_ss_early)/' $(VIEWS)/vcache_func_ss.lib > $(VIEWS_BAD)/longest_early.lib
	! VIEWS_EARLY_LIBRARY=$(VIEWS_BAD)/longest_early.lib $(VIEW_BAD_MODEL) > $(VIEWS_BAD)/longest.log 2>&1
	grep 'FAIL output_hold' $(VIEWS_BAD)/longest.log
	ln -sfn $(abspath $(VIEWS))/vcache_ss.spef $(VIEWS_BAD)/nominal/vcache_ss.spef
	grep -v '^set_timing_derate' $(VIEWS)/vcache_func_ss.sdc > $(VIEWS_BAD)/nominal/vcache_func_ss.sdc
	VIEWS_DIR=$(VIEWS_BAD)/nominal VIEWS_MODE=func VIEWS_CORNER=ss NUM_THREADS=1 openroad -no_init -no_splash -threads 1 -exit \
	  flow/timing_model.tcl > $(VIEWS_BAD)/nominal/model.log 2>&1
	! VIEWS_LIBRARY=$(VIEWS_BAD)/nominal/vcache_func_ss.lib VIEWS_EARLY_LIBRARY=$(VIEWS_BAD)/nominal/vcache_func_ss_early.lib \
	  $(VIEW_BAD_MODEL) > $(VIEWS_BAD)/nominal.log 2>&1
	grep 'FAIL input_setup' $(VIEWS_BAD)/nominal.log
	ln -sfn $(abspath $(VIEWS))/vcache_ss.spef $(VIEWS_BAD)/sram/vcache_ss.spef
	grep -v '^set_timing_derate -cell_delay' $(VIEWS)/vcache_func_ss.sdc > $(VIEWS_BAD)/sram/vcache_func_ss.sdc
	VIEWS_DIR=$(VIEWS_BAD)/sram VIEWS_MODE=func VIEWS_CORNER=ss NUM_THREADS=1 openroad -no_init -no_splash -threads 1 -exit \
	  flow/timing_model.tcl > $(VIEWS_BAD)/sram/model.log 2>&1
	cmp $(VIEWS)/vcache_func_ss.lib $(VIEWS_BAD)/sram/vcache_func_ss.lib
	cmp $(VIEWS)/vcache_func_ss_early.lib $(VIEWS_BAD)/sram/vcache_func_ss_early.lib
	@echo "check-views-bad: the models without the SRAMs' extra derate equal the good ones, so that input can't fail"
	sed '/^  PIN idx_valid$$/,/^  END idx_valid$$/d' $(VIEWS)/vcache.lef > $(VIEWS_BAD)/vcache.lef
	! VIEWS_LEF=$(VIEWS_BAD)/vcache.lef $(VIEW_OPENROAD) scripts/check_views.tcl > $(VIEWS_BAD)/abstract.log 2>&1
	grep 'FAIL pin_count .* missing {idx_valid}' $(VIEWS_BAD)/abstract.log
	! VIEWS_SDC=$(VIEWS)/vcache_func_ss.sdc VIEWS_CHECK_DIR=$(VIEWS_BAD)/check VIEWS_MODE=func VIEWS_CORNER=ff $(VIEW_OPENROAD) \
	  scripts/check_views_flat.tcl > $(VIEWS_BAD)/ff_against_ss.log 2>&1
	grep 'port checks miss against vcache_func_ss.sdc' $(VIEWS_BAD)/ff_against_ss.log
	@echo "check-views-bad: the read-back failed on zeroed input arcs, longest early delays, missing derates, a missing pin and FF timing against the SS constraints, as it must"

# Protocol models, outside CI
.PHONY: model bench checks faults ci signoff signoff-checks clock-insertion

model:
	model/run_models.sh

# Testbench on the RTL, without the signoff command
bench:
	tb/run_bench.sh
	tb/run_depths.sh

# Speed grade vcache_1ghz: the same RTL built through the whole flow at 1.000 ns in a folder of its own. Its design
# description is design.json with the clock at 1.000 ns, its constraints the 900 MHz part's with the functional clock
# at 1.000 ns, and its settings those of flow/settings.tcl with the overrides of flow/grade_1ghz.tcl.
GRADE := build/1ghz
GRADE_SDC := constraints/1ghz/vcache_func.sdc
GRADE_THREADS ?= 7
GRADE_VARS := NUM_THREADS=$(GRADE_THREADS) SIGNOFF_JOBS=$(GRADE_THREADS) DESIGN_JSON=$(GRADE)/design.json SDC_FILE=$(GRADE_SDC) FLOW_OVERRIDES=flow/grade_1ghz.tcl \
  SYNTH_DIR=$(GRADE)/synth FLOW_DIR=$(GRADE)/flow VIEWS=$(GRADE)/views VIEWS_BAD=$(GRADE)/views_bad
GRADE_MAKE := $(MAKE) --no-print-directory $(GRADE_VARS)
GRADE_STAGES := grade-synth grade-floorplan grade-ci-flow grade-place grade-cts grade-groute grade-route grade-eco grade-gds

.PHONY: grade-source check-grade-sdc check-grade-sdc-bad $(GRADE_STAGES)

grade-source:
	@mkdir -p $(GRADE)
	python3 scripts/eco_design.py . $(GRADE)/design.json --period-ns 1.0 --sdc $(GRADE_SDC)
	$(MAKE) --no-print-directory check-grade-sdc

$(GRADE_STAGES): grade-%: grade-source
	$(GRADE_MAKE) $*

# Sign-off of the grade, its own checks on its database and its hand-off views under $(GRADE)/views
# The track and IR report gives the drop with the macros' analysis power scaled from 900 MHz to 1.0 GHz
# (specification, Timing budget at 1.0 GHz), beside sign-off's figure at the specification's power.
# The macros' analysis power scaled from the specification's 900 MHz to 1.0 GHz
GRADE_SCALED_MW := --scaled-macro-mw fakeram_256x128=3.11 --scaled-macro-mw fakeregfile_128x64=1.22
GRADE_SIGNOFF_VARS = SIGNOFF_NAME=vcache_1ghz CHECKS_DIR=$(GRADE)/checks \
  TRACK_IR_ARGS="$(GRADE_SCALED_MW) --scaled-signoff $(CI_OUT)/vcache_1ghz_scaled/report.json --target signoff-1ghz"

.PHONY: grade-signoff grade-checks grade-views signoff-1ghz

grade-signoff: grade-gds
	signoff run signoff/vcache_1ghz.toml --out $(CI_OUT)/vcache_1ghz -j $(GRADE_THREADS) $(SIGNOFF_ARGS)

# The drop at the scaled macro power is signoff's own IR check, run on the grade's database from a configuration
# that is the grade's with the macros' power scaled (scripts/scaled_power_config.py); the track and IR report reads it
grade-checks: grade-gds
	python3 scripts/scaled_power_config.py --config signoff/vcache_1ghz.toml --name vcache_1ghz_scaled \
	  $(GRADE_SCALED_MW) --out $(GRADE)/vcache_1ghz_scaled.toml
	signoff run $(GRADE)/vcache_1ghz_scaled.toml --only ir --out $(CI_OUT)/vcache_1ghz_scaled -j $(GRADE_THREADS)
	$(GRADE_MAKE) $(GRADE_SIGNOFF_VARS) signoff-checks

grade-views: grade-gds
	$(GRADE_MAKE) -j$(VIEW_JOBS) view-files
	$(GRADE_MAKE) -j$(VIEW_JOBS) check-views

# The grade alone: its build, sign-off, own checks, hand-off views and their read-back on bad inputs
signoff-1ghz: grade-gds
	status=0; \
	$(MAKE) grade-signoff || status=1; \
	$(MAKE) grade-checks || status=1; \
	$(MAKE) grade-views || status=1; \
	$(GRADE_MAKE) check-views-bad || status=1; \
	exit $$status

# The grade's constraints are the 900 MHz part's with the functional clock at 1.000 ns, and nothing else changed
GRADE_SDC_DIR ?= constraints/1ghz

check-grade-sdc:
	@diff <(sed 's/^create_clock -name clk -period 1111 /create_clock -name clk -period 1000 /' constraints/vcache_func.sdc \
	  | grep -v '^#') <(grep -v '^#' $(GRADE_SDC_DIR)/vcache_func.sdc) \
	  || { echo "check-grade-sdc: FAIL: $(GRADE_SDC_DIR)/vcache_func.sdc differs from the 900 MHz one in more than the period"; exit 1; }
	@diff <(grep -v '^#' constraints/vcache_shift.sdc) <(grep -v '^#' $(GRADE_SDC_DIR)/vcache_shift.sdc) \
	  || { echo "check-grade-sdc: FAIL: $(GRADE_SDC_DIR)/vcache_shift.sdc differs from the 900 MHz one"; exit 1; }
	@echo "check-grade-sdc: the grade's constraints are the 900 MHz ones with the functional clock at 1.000 ns"

check-grade-sdc-bad:
	@rm -rf $(BAD)/grade_sdc && mkdir -p $(BAD)/grade_sdc
	sed 's/^set_input_delay {\*}$$outside -max 390 $$west_inputs$$/set_input_delay {*}$$outside -max 350 $$west_inputs/' \
	  $(GRADE_SDC_DIR)/vcache_func.sdc > $(BAD)/grade_sdc/vcache_func.sdc
	cp $(GRADE_SDC_DIR)/vcache_shift.sdc $(BAD)/grade_sdc/
	! cmp -s $(GRADE_SDC_DIR)/vcache_func.sdc $(BAD)/grade_sdc/vcache_func.sdc
	! $(MAKE) --no-print-directory check-grade-sdc GRADE_SDC_DIR=$(BAD)/grade_sdc > $(BAD)/grade_sdc/check.log 2>&1
	grep -q 'check-grade-sdc: FAIL: .*vcache_func.sdc differs' $(BAD)/grade_sdc/check.log
	@echo "check-grade-sdc-bad: the check failed on a west input budget cut to 350 ps, as it must"

# Own checks on the RTL and the synthesized netlist
checks: $(NETLIST)
	python3 scripts/check_vt_mix.py $(NETLIST)
	scripts/xprop_reset.sh

# Each own check failing on a bad input
faults: $(FLOW_DIR)/2_pdn.odb $(NETLIST)
	for script in tests/faults/*.sh; do echo "fault demonstration $$script"; bash $$script; done
	scripts/scan_shift.sh tests/cases/scan_clock_skew.v --chains 1
	$(MAKE) check-floorplan-bad check-straps-bad check-flow-bad check-pin-orders-bad

# Continuous integration: function, the flow through global placement, early sign-off, the own checks, and the
# speed grade's flow through global placement with its early sign-off
SIGNOFF_JOBS ?= $(NUM_THREADS)
SIGNOFF_ARGS ?=
CI_OUT := build/signoff

ci:
	signoff run signoff/vcache.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function -j $(SIGNOFF_JOBS)
	$(MAKE) ci-flow
	$(MAKE) check-pin-orders
	signoff run signoff/vcache.toml --early $(FLOW_DIR)/3_gplace.odb --out $(CI_OUT)/early -j $(SIGNOFF_JOBS)
	$(MAKE) checks faults
	$(MAKE) grade-ci-flow
	$(GRADE_MAKE) check-pin-orders
	signoff run signoff/vcache_1ghz.toml --early $(GRADE)/flow/3_gplace.odb --out $(CI_OUT)/grade_early -j $(SIGNOFF_JOBS)
	$(MAKE) check-grade-sdc-bad

# Full sign-off from a clean checkout: the 900 MHz part and the speed grade, built side by side
# The grade shares nothing with the 900 MHz build but the platform, which both wait for here.
.PHONY: signoff-900

signoff: $(PLATFORM_TCL)
	$(MAKE) -k -j2 signoff-900 signoff-1ghz

# The 900 MHz part: the whole flow, its sign-off, own checks, hand-off views and their read-back on bad inputs
signoff-900: gds
	status=0; \
	signoff run signoff/vcache.toml --out $(CI_OUT)/vcache -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=$$?; \
	$(MAKE) signoff-checks || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) check-views-bad || status=1; \
	exit $$status

# Run name and commit on the first line of the track and IR report
RUN ?= unnamed
COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD || echo -modified)

# Sign-off run whose report the checks read, and the track and IR report's extra arguments
SIGNOFF_NAME ?= vcache
TRACK_IR_ARGS ?=
CHECKS_DIR ?= build/checks
export CHECKS_DIR

signoff-checks: $(FLOW_DIR)/6_final.odb
	python3 scripts/check_vt_mix.py $(FLOW_DIR)/6_final.v
	scripts/xprop_reset.sh $(FLOW_DIR)/6_final.v
	scripts/scan_shift.sh $(FLOW_DIR)/6_final.v --report $(LOGS)/3_gplace.log
	CHECK_REPORT=$(REPORTS)/check_floorplan_6_final.txt $(CHECK) -db $(FLOW_DIR)/6_final.odb scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO ODB'
	STRAP_REPORT=$(REPORTS)/strap_tracks_6_final.txt $(CHECK) -db $(FLOW_DIR)/6_final.odb scripts/strap_tracks.tcl 2>&1 | grep -v '^\[INFO ODB'
	LAYER_REPORT=$(REPORTS)/layer_tracks_6_final.txt $(CHECK) -db $(FLOW_DIR)/6_final.odb scripts/layer_tracks.tcl 2>&1 | grep -v '^\[INFO ODB'
	python3 scripts/track_ir_report.py --straps $(REPORTS)/strap_tracks_6_final.txt --layers $(REPORTS)/layer_tracks_6_final.txt \
	  --signoff $(CI_OUT)/$(SIGNOFF_NAME)/report.json --limits signoff/vcache.limits.toml --run $(RUN) --commit $(COMMIT) \
	  --out $(REPORTS)/track_ir.txt $(TRACK_IR_ARGS)
	$(MAKE) clock-insertion

# Clock insertion delay at the port registers, one session a corner
# The SPEF files default to those that the signoff command extracts, so this runs after it.
CLOCK_SPEF_SS ?= $(CI_OUT)/$(SIGNOFF_NAME)/parasitics/SS.spef
CLOCK_SPEF_TT ?= $(CI_OUT)/$(SIGNOFF_NAME)/parasitics/TT.spef
CLOCK_SPEF_FF ?= $(CI_OUT)/$(SIGNOFF_NAME)/parasitics/FF.spef
CLOCK_REPORTS := $(foreach corner,SS TT FF,$(REPORTS)/clock_insertion_$(corner).txt)

$(REPORTS)/clock_insertion_%.txt: $(FLOW_DIR)/6_final.odb scripts/clock_insertion.tcl FORCE
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -f $@ $(REPORTS)/clock_insertion.txt
	CLOCK_CORNER=$* CLOCK_SPEF=$(CLOCK_SPEF_$*) CLOCK_DB=$< CLOCK_REPORT=$@ $(OPENROAD) scripts/clock_insertion.tcl \
	  > $(LOGS)/clock_insertion_$*.log 2>&1 || (grep -v '^\[INFO ODB' $(LOGS)/clock_insertion_$*.log | tail -20; exit 1)

clock-insertion: $(CLOCK_REPORTS)
	(echo "Clock insertion delay at the port registers of $(FLOW_DIR)/6_final.odb"; cat $^) > $(REPORTS)/clock_insertion.txt
	@cat $(REPORTS)/clock_insertion.txt
