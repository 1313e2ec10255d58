# cnc: synthesis and layout on ASAP7

include tools/tools.mk

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        := build

# Release and ECO
# ECO=bypass builds release 1.1: the patch in eco/ applied to copies of rtl/ and tb/ under build/eco/src,
# and the ECO stage eco/bypass.tcl on the released routed database. Every later stage, check and view is
# the release's own, in the ECO's folders.
# ECO=bus_error builds release 1.4's change on top of it: both patches applied in build/eco_bus_error/src,
# and the metal-only stage eco/bus_error.tcl on the bypass ECO's final database, which no later stage may
# add a cell to.
ECO ?=
# Speed grade
# GRADE=1100mhz builds the 1.10 GHz grade: release 1.1's function (rtl/ and tb/ with eco/bypass.patch
# applied, in the grade's own copy, whose testbench also takes grades/GRADE_bench.patch) implemented
# afresh, from synthesis on, at the grade's core period, with its own constraints
# (constraints/cnc_GRADE_*.sdc), design file, sign-off configuration and build folder.
# It takes no ECO, and its frozen outline, pins and pin order are those of the 1.00 GHz grade's final DEF.
GRADE ?=
# Derivative
# DERIVATIVE=ram128x64 builds the part with 128x64 history SRAMs: release 1.4's function (rtl/ and tb/ with
# both ECO patches applied, in the derivative's own copy) with the units that the memory changes taken from
# the derivative's folder (ram128x64/rtl, same module names) and its SRAM model, implemented afresh from
# synthesis on with the 1.00 GHz constraints, its own design file, sign-off configuration and build folder.
# Its frozen outline, pins and pin order are those of the 1.00 GHz base's final DEF.
DERIVATIVE ?=
# Repair
# Every build is repaired unless REPAIR is given empty: it lays out that configuration's function afresh from
# synthesis with the repair of the bus reset's first cycle and of pairs in flight at a new alignment, that is the
# configuration's sources with eco/repair.patch, and eco/repair_bus_error.patch where the bus-error change is in,
# in its own folder (build/repair_NAME) with its own design file (eco/design_repair_NAME.json) and sign-off
# configuration (signoff/cnc_NAME_repair.toml, cnc_repair.toml for the base). NAME is base, bypass, bus_error,
# the grade's or the derivative's name. An ECO's repair is no ECO: its layout starts from synthesis, like the
# grade's. REPAIR= builds the configurations as release 1.5 has them, the ECOs on the released layouts included.
REPAIR ?= 1
ifneq ($(DERIVATIVE),)
ifneq ($(ECO)$(GRADE),)
$(error DERIVATIVE is a build of its own: give it without ECO or GRADE)
endif
DERIVATIVE_DIR := $(BUILD)/$(DERIVATIVE)
SYNTH_DIR      := $(DERIVATIVE_DIR)/synth
LAYOUT_DIR     := $(DERIVATIVE_DIR)/layout
CHECK_DIR      := $(DERIVATIVE_DIR)
DESIGN_FILE    := design_$(DERIVATIVE).json
SIGNOFF_CONFIG := signoff/cnc_$(DERIVATIVE).toml
else ifneq ($(GRADE),)
ifneq ($(ECO),)
$(error GRADE and ECO are separate builds: give one of them)
endif
GRADE_DIR      := $(BUILD)/grade_$(GRADE)
SYNTH_DIR      := $(GRADE_DIR)/synth
LAYOUT_DIR     := $(GRADE_DIR)/layout
CHECK_DIR      := $(GRADE_DIR)
DESIGN_FILE    := design_$(GRADE).json
SIGNOFF_CONFIG := signoff/cnc_$(GRADE).toml
SDC_PREFIX     := cnc_$(GRADE)
# The grade's core period (ps), read from its constraints, where alone it is set
CORE_PERIOD_PS := $(shell sed -n 's/^set cnc_core_func_period \([0-9.]*\).*/\1/p' constraints/cnc_$(GRADE).tcl)
# Share of SLVT instances that the grade's own check allows: the specification's leakage budget
SLVT_MAX_PCT   := 25
# Hold margin of the ECO stage (ps). The grade's goal is +6.2 ps at FF at sign-off, and its first layout
# (r48) read +6.3 ps in the flow against +5.4 ps at sign-off, on SRAM write-data inputs.
ECO_HOLD_MARGIN := 8
else ifeq ($(ECO),)
SYNTH_DIR      := $(BUILD)/synth
LAYOUT_DIR     := $(BUILD)/layout
CHECK_DIR      := $(BUILD)
DESIGN_FILE    := design.json
SIGNOFF_CONFIG := signoff/cnc.toml
else
# The ECO that this one builds on, if any
ECO_BASE       := $(if $(filter bus_error,$(ECO)),bypass)
ECO_DIR        := $(BUILD)/$(if $(ECO_BASE),eco_$(ECO),eco)
SYNTH_DIR      := $(ECO_DIR)/synth
LAYOUT_DIR     := $(ECO_DIR)/layout
CHECK_DIR      := $(ECO_DIR)
DESIGN_FILE    := eco/design$(if $(ECO_BASE),_$(ECO)).json
SIGNOFF_CONFIG := signoff/cnc_$(ECO).toml
endif
SDC_PREFIX     ?= cnc
CORE_PERIOD_PS ?= 1000
SLVT_MAX_PCT   ?= 8.2
# SRAM macro of the histories: a derivative's is named after it (ram128x64 takes fakeram7_128x64).
SRAM_MACRO     := $(if $(DERIVATIVE),fakeram7_$(subst ram,,$(DERIVATIVE)),fakeram7_256x32)
export SRAM_MACRO
# Its simulation model, for the own four-state and scan-shift checks
SRAM_MODEL     := $(if $(DERIVATIVE),$(DERIVATIVE)/models/$(SRAM_MACRO).sv,tb/models/fakeram7_256x32.sv)
export SRAM_MODEL
# Sources patched by eco/bypass.patch, and by the ECOs built on it: each ECO's under its folder's src,
# a grade's in its own folder
PATCHED := $(or $(ECO),$(GRADE),$(DERIVATIVE))
ECO_SOURCES := $(if $(GRADE),$(GRADE_DIR)/src,$(if $(DERIVATIVE),$(DERIVATIVE_DIR)/src,$(ECO_DIR)/src))
ECO_PATCHES := $(if $(DERIVATIVE),bypass bus_error,$(if $(GRADE),bypass,$(if $(ECO),$(or $(ECO_BASE),bypass) $(if $(ECO_BASE),$(ECO)))))
# Repaired builds: the configuration's own folders and files, and no ECO stage
ifneq ($(REPAIR),)
REPAIR_NAME    := $(or $(DERIVATIVE),$(GRADE),$(ECO),base)
REPAIR_DIR     := $(BUILD)/repair_$(REPAIR_NAME)
DERIVATIVE_DIR := $(REPAIR_DIR)
SYNTH_DIR      := $(REPAIR_DIR)/synth
LAYOUT_DIR     := $(REPAIR_DIR)/layout
CHECK_DIR      := $(REPAIR_DIR)
DESIGN_FILE    := eco/design_repair_$(REPAIR_NAME).json
SIGNOFF_CONFIG := signoff/cnc_$(if $(filter base,$(REPAIR_NAME)),,$(REPAIR_NAME)_)repair.toml
ECO_SOURCES    := $(REPAIR_DIR)/src
REPAIR_PATCHES := repair $(if $(filter bus_error,$(ECO_PATCHES)),repair_bus_error)
PATCHED        := repair
ECO_BASE       :=
endif
# The ECO stage's flow runs for an ECO that is not repaired.
ECO_FLOW := $(if $(REPAIR),,$(ECO))
# The bus-error configuration's sources, against which the derivative's traces and activity are compared
BUS_ERROR_SOURCES := $(BUILD)/$(if $(REPAIR),repair_bus_error,eco_bus_error)/src

# Sources
# The RTL list comes from the design file and can be given on the command line instead.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null)
SDC_FILES := $(wildcard constraints/*.sdc constraints/*.tcl)

export PLATFORM_DIR
export BUILD_DIR     := $(LAYOUT_DIR)
export SYNTH_DIR
export SYNTH_TOP     := cnc
export SYNTH_FILES   := $(RTL_FILES)
export SYNTH_SDC     := constraints/$(SDC_PREFIX)_func.sdc
export SDC_PREFIX
export CORE_PERIOD_PS
export SLVT_MAX_PCT
export SYNTH_NETLIST := $(SYNTH_DIR)/cnc.v
# Price of the leakiest threshold in synthesis; raise it if SLVT passes a quarter of the cells.
SYNTH_LEAK_PRICE := 0.04
# Synthesis effort, medium when empty. High gave the 1.10 GHz grade the same netlist (its run record).
SYNTH_EFFORT ?=

# Stage runner
# A stage runs again when the contents of its inputs or its command line differ from those of its
# last good run, whatever the files' dates.
define run_stage
@mkdir -p $(dir $(1))
@hash=$$( { echo '$(3)'; cat $(2); } | sha256sum | cut -d' ' -f1 ); \
if [ -f $(1).hash ] && [ "$$(cat $(1).hash)" = "$$hash" ]; then \
    echo "$(notdir $(1)): up to date"; \
else \
    rm -f $(1).hash; echo "$(notdir $(1)): running"; \
    if $(3) > $(1).log 2>&1; then echo $$hash > $(1).hash; \
    else tail -n 20 $(1).log; echo "$(notdir $(1)): failed, see $(1).log"; exit 1; fi; \
fi
endef

.PHONY: synth floorplan pins pdn scan place cts route eco finish check-floor check-final check-slvt grade-unchanged \
        check-core-clock check-lanes checks spef clock-tables ir-estimate handoff signoff picture clean \
        equivalence equivalence-final scan-sim scan-sim-final xcheck early bench coefficients ci eco-sources eco-sources-locked \
        bench-bypass release-synth release-finish equivalence-incremental breakdown unit signoff-config sram-hold sram-activity compare strap-check lef-pins

# Patched sources of an ECO, made from rtl/, tb/ and the patch on every call; a copy that is already the
# same is left in place, so that a run reading it is not disturbed. A grade's testbench also takes the
# grade's own patch (grades/GRADE_bench.patch), which makes it run at the grade's core period.
# Two chains of CI can ask for the same copy at once, so the copy is made under a lock.
eco-sources:
	@mkdir -p $(dir $(ECO_SOURCES))
	flock $(ECO_SOURCES).lock $(MAKE) --no-print-directory eco-sources-locked

eco-sources-locked:
	rm -rf $(ECO_SOURCES).new
	mkdir -p $(ECO_SOURCES).new
	cp -r rtl tb $(ECO_SOURCES).new/
	for name in $(ECO_PATCHES); do patch -d $(ECO_SOURCES).new -p1 --quiet --no-backup-if-mismatch < eco/$$name.patch || exit 1; done
	$(if $(GRADE),patch -d $(ECO_SOURCES).new -p1 --quiet --no-backup-if-mismatch < grades/$(GRADE)_bench.patch)
	$(if $(DERIVATIVE),cp $(DERIVATIVE)/rtl/*.sv $(ECO_SOURCES).new/rtl/)
	$(if $(DERIVATIVE),cp $(DERIVATIVE)/models/*.sv $(ECO_SOURCES).new/tb/models/)
	$(if $(DERIVATIVE),sed -i 's/fakeram7_256x32/$(SRAM_MACRO)/' $(ECO_SOURCES).new/tb/cnc_tb.f)
	$(if $(wildcard $(DERIVATIVE)/bench.patch),patch -d $(ECO_SOURCES).new -p1 --quiet --no-backup-if-mismatch < $(DERIVATIVE)/bench.patch)
	for name in $(REPAIR_PATCHES); do patch -d $(ECO_SOURCES).new -p1 --fuzz=0 --quiet --no-backup-if-mismatch < eco/$$name.patch || exit 1; done
	if diff -r -q $(ECO_SOURCES).new $(ECO_SOURCES) > /dev/null 2>&1; then rm -rf $(ECO_SOURCES).new; \
	else rm -rf $(ECO_SOURCES) && mv $(ECO_SOURCES).new $(ECO_SOURCES); fi

# An ECO's synthesis builds its operators as the release's synthesis did, from that run's choices.
SYNTH_LIKE := $(if $(ECO_FLOW),$(BUILD)/synth/choices.txt)
# Netlist that an ECO's changed cones are grafted into. The bus-error change rewrites the slave's logic
# and adds no register, so the slave's registers take the new cones by name.
GRAFT_BASE := $(if $(ECO_BASE),$(BUILD)/eco/synth/cnc_incremental.v,$(BUILD)/synth/cnc.v)
GRAFT_TAKE := $(if $(filter bus_error,$(ECO)), --take 'u_ahb.u_slave.*' --prefix eco_bus_error_)

release-synth:
	$(MAKE) ECO=$(ECO_BASE) synth

release-finish:
	$(MAKE) ECO= GRADE= DERIVATIVE= REPAIR= finish

# Liberty at SS of the cells that synthesis uses, for the incremental netlist
SS_LIBERTY = $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/$(SRAM_MACRO).lib

synth: $(if $(ECO_FLOW),eco-sources release-synth,$(if $(PATCHED),eco-sources))
	@test -n "$(RTL_FILES)" || { echo "no RTL: $(DESIGN_FILE) lists no files"; exit 1; }
	$(call run_stage,$(SYNTH_DIR)/synth,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(SYNTH_LIKE),$(if $(SYNTH_LIKE),SYNTH_LIKE=$(SYNTH_LIKE) )$(if $(SYNTH_EFFORT),SYNTH_EFFORT=$(SYNTH_EFFORT) )SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) $(SYNTH_CMD))
ifneq ($(ECO_FLOW),)
# Incremental synthesis of the ECO: the netlist that it starts from (the release's, or that of the ECO it
# builds on) with the changed cones of the patched RTL's netlist grafted in. It is the netlist that the
# ECO layout is proved against, and is itself proved equal to the patched RTL (equivalence-incremental).
	$(call run_stage,$(SYNTH_DIR)/incremental,$(GRAFT_BASE) $(SYNTH_DIR)/cnc.v scripts/graft_cones.py,python3 scripts/graft_cones.py --base $(GRAFT_BASE) --patched $(SYNTH_DIR)/cnc.v --liberty $(SS_LIBERTY) -o $(SYNTH_DIR)/cnc_incremental.v --report $(SYNTH_DIR)/incremental.rpt$(GRAFT_TAKE))
	@head -n 8 $(SYNTH_DIR)/incremental.rpt
endif

floorplan: synth
	$(call run_stage,$(LAYOUT_DIR)/1_floorplan,$(SYNTH_NETLIST) $(SDC_FILES) flow/setup.tcl flow/floorplan.tcl,$(if $(GRADE)$(DERIVATIVE)$(REPAIR),FLOORPLAN_OUTLINE="$(HANDOFF_OUTLINE)" )$(LAYOUT_CMD) flow/floorplan.tcl)

pins: floorplan
	$(call run_stage,$(LAYOUT_DIR)/2_pins,$(LAYOUT_DIR)/1_floorplan.odb $(SDC_FILES) flow/setup.tcl flow/pins.tcl,$(LAYOUT_CMD) flow/pins.tcl)

pdn: pins
	$(call run_stage,$(LAYOUT_DIR)/3_pdn,$(LAYOUT_DIR)/2_pins.odb flow/setup.tcl flow/pdn.tcl,$(LAYOUT_CMD) flow/pdn.tcl)

scan: pdn
	$(call run_stage,$(LAYOUT_DIR)/4_scan,$(LAYOUT_DIR)/3_pdn.odb flow/setup.tcl flow/scan_swap.tcl,$(LAYOUT_CMD) flow/scan_swap.tcl)

# Spare cells for metal-only changes: the 1.00 GHz base has them, the speed grade's base has none
# (floorplan notes, Spare cells).
SPARE_CELLS := $(if $(GRADE),0,1)
export SPARE_CELLS
# A repaired base covers every open site of the core with spares, not only the cells at placement: the ECO stage
# of the repaired bus-error layout put 13 hold buffers on empty sites beyond 30 um of a spare type.
SPARE_COVER := $(if $(REPAIR),core)
# A repaired layout's routing stage repairs hold on placement estimates, which the ECO stage finishes on
# extracted parasitics (flow/route.tcl, Hold estimate). Layouts of the earlier releases keep global-route
# estimates, so that they rebuild as released.
HOLD_ESTIMATE := $(if $(REPAIR),placement)

place: scan
	$(call run_stage,$(LAYOUT_DIR)/5_place,$(LAYOUT_DIR)/4_scan.odb $(SDC_FILES) flow/setup.tcl flow/place.tcl $(if $(filter 1,$(SPARE_CELLS)),flow/spares.tcl),$(if $(filter 1,$(SPARE_CELLS)),SPARE_CELLS=1 $(if $(SPARE_COVER),SPARE_COVER=$(SPARE_COVER) ))$(LAYOUT_CMD) flow/place.tcl)
	$(call run_stage,$(LAYOUT_DIR)/5_place_report,$(LAYOUT_DIR)/5_place.odb $(SDC_FILES) flow/setup.tcl flow/report.tcl,$(LAYOUT_CMD) flow/report.tcl)
	@cat $(LAYOUT_DIR)/5_place_report.txt

# Skew bound of the tree builder, its routing reserve included (ps)
CTS_MAX_SKEW := 40

cts: place
	$(call run_stage,$(LAYOUT_DIR)/6_cts,$(LAYOUT_DIR)/5_place.odb $(SDC_FILES) flow/setup.tcl flow/cts.tcl,CTS_MAX_SKEW=$(CTS_MAX_SKEW) $(LAYOUT_CMD) flow/cts.tcl)
	$(call run_stage,$(LAYOUT_DIR)/6_cts_report,$(LAYOUT_DIR)/6_cts.odb $(SDC_FILES) flow/setup.tcl flow/report.tcl,REPORT_STAGE=6_cts $(LAYOUT_CMD) flow/report.tcl)
	@cat $(LAYOUT_DIR)/6_cts_report.txt
	$(call run_stage,$(LAYOUT_DIR)/6_cts_clock_slew,$(LAYOUT_DIR)/6_cts.odb $(SDC_FILES) flow/setup.tcl flow/clock_slew.tcl,CLOCK_SLEW_STAGE=6_cts LAYOUT_CORNERS=tt $(LAYOUT_CMD) flow/clock_slew.tcl)
	@head -n 4 $(LAYOUT_DIR)/6_cts_clock_slew.txt

ifeq ($(ECO_FLOW),)
route: cts
	$(call run_stage,$(LAYOUT_DIR)/7_route,$(LAYOUT_DIR)/6_cts.odb $(SDC_FILES) flow/setup.tcl flow/route.tcl,$(if $(HOLD_ESTIMATE),HOLD_ESTIMATE=$(HOLD_ESTIMATE) )$(LAYOUT_CMD) flow/route.tcl)
	$(call run_stage,$(LAYOUT_DIR)/7_route_report,$(LAYOUT_DIR)/7_route.odb $(SDC_FILES) flow/setup.tcl flow/report.tcl,REPORT_STAGE=7_route $(LAYOUT_CMD) flow/report.tcl)
	@cat $(LAYOUT_DIR)/7_route_report.txt
	$(call run_stage,$(LAYOUT_DIR)/7_route_clock_slew,$(LAYOUT_DIR)/7_route.odb $(SDC_FILES) flow/setup.tcl flow/clock_slew.tcl,CLOCK_SLEW_STAGE=7_route LAYOUT_CORNERS=tt $(LAYOUT_CMD) flow/clock_slew.tcl)
	@head -n 4 $(LAYOUT_DIR)/7_route_clock_slew.txt
else
# The ECO starts from the release's routed database after its own ECO stage, the one that its finish
# stage reads. One built on another ECO starts from that one's final database, fill included, since it
# changes metal only.
ECO_START := $(if $(ECO_BASE),$(BUILD)/eco/layout/8_final.odb,$(BUILD)/layout/7_eco.odb)
route: synth
	$(MAKE) ECO=$(ECO_BASE) finish
	$(call run_stage,$(LAYOUT_DIR)/7_route,$(ECO_START) $(SDC_FILES) flow/setup.tcl eco/$(ECO).tcl $(if $(ECO_BASE),eco/route_held.tcl),ECO_START=$(ECO_START) $(if $(ECO_BASE),ECO_LAYOUT_CMD="$(LAYOUT_CMD)" )$(LAYOUT_CMD) eco/$(ECO).tcl)
	@cat $(LAYOUT_DIR)/7_route_report.txt
endif

# Hold margin of the ECO after routing (ps). The 1.00 GHz goal is +6.2 ps at FF, and the flow read 0.1 ps
# more than sign-off on release 1.2 (7.8 against 7.7), hence 7 ps. A metal-only ECO can mend nothing, so
# there the margin is the goal itself, and the stage fails under it.
ECO_HOLD_MARGIN ?= $(if $(ECO_BASE),6.2,7)

# Extra hold uncertainty of the lane clocks in a repaired layout's ECO stage (ps): sign-off read the lanes'
# FIFO paths up to 4.9 ps below the stage's own extraction (run record Repair of the bus reset's first cycle
# and of pairs in flight at a new alignment), where the routing stage no longer pads them on global routes.
ECO_LANE_HOLD_EXTRA := $(if $(REPAIR),5)

# A metal-only ECO may add no cell, so there the stage only reports, and fails on anything to repair.
ECO_METAL_ONLY := $(if $(ECO_BASE),1)

eco: route
	$(call run_stage,$(LAYOUT_DIR)/7_eco,$(LAYOUT_DIR)/7_route.odb $(SDC_FILES) flow/setup.tcl flow/eco.tcl,$(if $(ECO_HOLD_MARGIN),ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) )$(if $(ECO_LANE_HOLD_EXTRA),ECO_LANE_HOLD_EXTRA=$(ECO_LANE_HOLD_EXTRA) )$(if $(ECO_METAL_ONLY),ECO_METAL_ONLY=1 )$(LAYOUT_CMD) flow/eco.tcl)
	@cat $(LAYOUT_DIR)/7_eco_report.txt

# A speed grade's frozen outline, pins and pin order are judged against the 1.00 GHz grade's final DEF, which
# its finish builds first.
finish: eco $(if $(GRADE)$(DERIVATIVE)$(REPAIR),release-finish)
	$(call run_stage,$(LAYOUT_DIR)/8_final,$(LAYOUT_DIR)/7_eco.odb flow/setup.tcl flow/finish.tcl,$(LAYOUT_CMD) flow/finish.tcl)
	$(call run_stage,$(LAYOUT_DIR)/cnc_gds,$(LAYOUT_DIR)/8_final.def flow/stream.py,$(STREAM_CMD) flow/stream.py -rd def=$(LAYOUT_DIR)/8_final.def -rd gds=$(LAYOUT_DIR)/cnc.gds -rd platform=$(PLATFORM_DIR))
	@tail -n 1 $(LAYOUT_DIR)/cnc_gds.log

# A derivative is frozen against the 1.00 GHz base's final DEF, which places SRAMs that the derivative's
# libraries do not hold, so its frozen check reads a copy without them.
ifneq ($(DERIVATIVE),)
finish: $(DERIVATIVE_DIR)/frozen_start.def

$(DERIVATIVE_DIR)/frozen_start.def: release-finish scripts/frozen_start.py
	python3 scripts/frozen_start.py $(BUILD)/layout/8_final.def --drop-master fakeram7_256x32 -o $@
endif

# Own checks
# Each prints one line a check and fails on any miss. CHECK_DB points them at another database.
check-floor: place
	$(LAYOUT_CMD) flow/check_floorplan.tcl

# The bypass ECO joins six flops to core_clk chains, four to chain 1 and two to chain 5 (Scan in the
# specification), which the scan check allows for in the chains' balance.
CHAIN_ECO_FLOPS := $(if $(filter bypass,$(ECO_FLOW) $(ECO_BASE)),6,0)

# Spares that the layout's ECOs use: the bus-error change maps its 11 gates on spares (eco/bus_error.tcl).
SPARES_USED := $(if $(filter bus_error,$(ECO_FLOW)),11,0)

check-final: finish
	CHECK_DB=$${CHECK_DB:-$(LAYOUT_DIR)/8_final.odb} CHAIN_ECO_FLOPS=$(CHAIN_ECO_FLOPS) SPARES_USED=$(SPARES_USED) $(LAYOUT_CMD) flow/check_floorplan.tcl

check-slvt: finish
	$(LAYOUT_CMD) flow/check_slvt.tcl

# Parasitics and clock arrivals of the final layout at SS and FF, one session a corner
# Both follow their inputs' contents through the stage runner, like the layout stages.
spef: finish
	$(call run_stage,$(LAYOUT_DIR)/8_final_ss_spef,$(LAYOUT_DIR)/8_final.odb flow/setup.tcl flow/extract.tcl,LAYOUT_CORNERS=ss $(LAYOUT_CMD) flow/extract.tcl)
	$(call run_stage,$(LAYOUT_DIR)/8_final_ff_spef,$(LAYOUT_DIR)/8_final.odb flow/setup.tcl flow/extract.tcl,LAYOUT_CORNERS=ff $(LAYOUT_CMD) flow/extract.tcl)

clock-tables: spef
	$(call run_stage,$(LAYOUT_DIR)/clock_8_final_ss,$(LAYOUT_DIR)/8_final_ss.spef $(SDC_FILES) flow/setup.tcl flow/clock_report.tcl,LAYOUT_CORNERS=ss CLOCK_STAGE=8_final $(LAYOUT_CMD) flow/clock_report.tcl)
	$(call run_stage,$(LAYOUT_DIR)/clock_8_final_ff,$(LAYOUT_DIR)/8_final_ff.spef $(SDC_FILES) flow/setup.tcl flow/clock_report.tcl,LAYOUT_CORNERS=ff CLOCK_STAGE=8_final $(LAYOUT_CMD) flow/clock_report.tcl)

check-core-clock: clock-tables
	python3 scripts/clock_check.py --build $(LAYOUT_DIR) --only core

check-lanes: clock-tables
	python3 scripts/clock_check.py --build $(LAYOUT_DIR) --only lanes --lanes $(LAYOUT_DIR)/lane_report.txt

checks: check-final check-slvt check-core-clock check-lanes

# The grade's base was released without spares and stays as release 1.3.1 built it, so its final DEF must
# equal that of r58, whose SHA-256 grades/GRADE_final_def.sha256 holds. GRADE_FINAL_DEF points the check at
# another file.
GRADE_FINAL_DEF ?= $(LAYOUT_DIR)/8_final.def

grade-unchanged: $(if $(GRADE),finish)
	@test -n "$(GRADE)" -a -z "$(REPAIR)" || { echo "grade-unchanged: only with GRADE=<grade> REPAIR="; exit 1; }
	@expected=$$(grep -v '^#' grades/$(GRADE)_final_def.sha256); \
	actual=$$(sha256sum < $(GRADE_FINAL_DEF) | cut -d' ' -f1); \
	echo "grade-unchanged: $(GRADE_FINAL_DEF) $$actual, release 1.3.1 (r58) $$expected"; \
	test -n "$$expected" && test "$$actual" = "$$expected"

# The M9 supply straps, the abstract's supply pins, as the 1.00 GHz base has them (the derivative's drop-in)
strap-check: finish
	python3 scripts/strap_check.py $(BUILD)/layout/8_final.def $(LAYOUT_DIR)/8_final.def --layer M9

# The derivative's abstract against the 1.00 GHz base's (the repaired base's for a repaired one): every pin the
# same. Both hand-offs must have run (the signoff target runs this once all its configurations are done).
lef-pins:
	@test -n "$(DERIVATIVE)" || { echo "lef-pins: only with DERIVATIVE=<name>"; exit 1; }
	python3 scripts/lef_pins.py $(BUILD)/$(if $(REPAIR),repair_base/)handoff/cnc.lef $(HANDOFF_DIR)/cnc.lef

# SRAM-input hold cells of the final netlist per SRAM input. The derivative's bound is its goal (release
# 1.2's 882 on 672 inputs); the 256x32 builds are measured against the same bound.
SRAM_HOLD_MAX := 1.31

sram-hold: finish
	python3 scripts/sram_hold.py $(LAYOUT_DIR)/8_final_netlist.v --max $(SRAM_HOLD_MAX)

# SRAM accesses and macro clock edges a written sample on the workload run, of the bus-error configuration's
# sources and of this build's. The derivative's bounds are its goals: half the 256x32 part's two accesses a
# sample, plus 5%, and the gate passing no edge but an access's.
SRAM_ACTIVITY_BOUNDS := $(if $(DERIVATIVE),--max-accesses 1.05 --max-edges 1.05)

sram-activity: $(if $(PATCHED),eco-sources)
	$(MAKE) ECO=bus_error DERIVATIVE= eco-sources
	python3 tests/sram_activity/activity.py $(BUS_ERROR_SOURCES) --build $(BUILD)/sram_activity/$(if $(REPAIR),repair_)bus_error
	$(if $(DERIVATIVE),python3 tests/sram_activity/activity.py $(ECO_SOURCES) --build $(BUILD)/sram_activity/$(if $(REPAIR),repair_)$(DERIVATIVE) \
		$(SRAM_ACTIVITY_BOUNDS))

# The derivative's output ports against the bus-error configuration's, cycle by cycle, over the design runs and
# the bypass and bus-error runs (tests/trace). TRACE_B names another tree, such as the latency case of
# tests/trace/latency.patch, which must fail.
TRACE_B ?= $(ECO_SOURCES)

compare: $(if $(PATCHED),eco-sources)
	$(MAKE) ECO=bus_error DERIVATIVE= eco-sources
	python3 tests/trace/compare.py $(BUS_ERROR_SOURCES) $(TRACE_B) --names bus_error,$(or $(DERIVATIVE),$(ECO),other)

# Equivalence of a layout netlist with the RTL
equivalence: place
	DESIGN_JSON=$(DESIGN_FILE) $(EQUIV_CMD) $(LAYOUT_DIR)/5_place.v $(CHECK_DIR)/equivalence $(SYNTH_DIR)/stages

equivalence-final: finish
	DESIGN_JSON=$(DESIGN_FILE) $(EQUIV_CMD) $(LAYOUT_DIR)/8_final_netlist.v $(CHECK_DIR)/equivalence_final $(SYNTH_DIR)/stages

# The ECO's incremental netlist against the patched RTL
equivalence-incremental: synth
	@test -n "$(ECO_FLOW)" || { echo "equivalence-incremental: only with ECO=<name>, not repaired"; exit 1; }
	DESIGN_JSON=$(DESIGN_FILE) $(EQUIV_CMD) $(SYNTH_DIR)/cnc_incremental.v $(CHECK_DIR)/equivalence_incremental $(SYNTH_DIR)/stages

# Shift through every scan chain
scan-sim: place
	$(SCAN_SIM_CMD) $(LAYOUT_DIR)/5_place.v $(CHECK_DIR)/scan_sim

scan-sim-final: finish
	$(SCAN_SIM_CMD) $(LAYOUT_DIR)/8_final_netlist.v $(CHECK_DIR)/scan_sim_final

# Four-state simulation after reset
xcheck: $(if $(PATCHED),eco-sources)
	DESIGN_JSON=$(DESIGN_FILE) $(XCHECK_CMD) $(CHECK_DIR)/xcheck

# Early sign-off of the placed design's constraints and taps
early: place
	$(SIGNOFF_CMD) run -j $(BENCH_JOBS) $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/5_place.def --out $(CHECK_DIR)/signoff_early

# Cores of each bench run and early sign-off, pinned so that runs repeat, and so that CI's three benches side by
# side fit the machine: the bus-error configuration's and the derivative's, with eight extra runs each, take
# six, the others three.
BENCH_JOBS ?= $(if $(or $(ECO),$(DERIVATIVE)),6,3)
# Sign-off's lock, design, bench, coverage and mutant checks; misses listed in signoff/pending leave it open, not failed
bench: $(if $(PATCHED),eco-sources)
	$(SIGNOFF_CMD) run -j $(BENCH_JOBS) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/signoff_bench

# The same on the sources patched for release 1.1
bench-bypass:
	$(MAKE) ECO=bypass bench

# Unit benches of tests/unit, on the repaired units (eco/repair.patch with the benches' own part,
# eco/repair_unit.patch) unless REPAIR is empty
unit:
	tests/unit/run.sh $(if $(REPAIR),--repaired) --build $(BUILD)/unit

# Decimator response against the specification
coefficients:
	python3 scripts/decimator_coefficients.py --check

# Continuous integration: every part runs, and the target fails if any did. Each chain runs its parts in
# order, and the chains run side by side: the three sign-off benches that CI keeps (the 1.00 GHz part's after
# the decimator check, the bus-error configuration's and the derivative's) in a chain each, and the placed parts
# of the 1.00 GHz part, the grade and the derivative in one chain each. The bypass ECO's bench and the grade's
# bench and early sign-off are left to make signoff, since with them CI took 25 minutes. No two chains write the
# same folder under the build folder. A part named VARIABLE=value:target runs the target of that build. Each
# part's output goes to its own log, printed when all are done.
GRADES         := 1100mhz
DERIVATIVES    := ram128x64
CI_PLACED_JOBS := place check-floor equivalence early
CI_BENCH       := coefficients bench
CI_LAYOUT      := $(CI_PLACED_JOBS) xcheck scan-sim
CI_GRADE       := $(foreach grade,$(GRADES),$(addprefix GRADE=$(grade):,place check-floor equivalence))
CI_BUS_ERROR   := ECO=bus_error:bench
CI_DERIVATIVE  := $(foreach derivative,$(DERIVATIVES),$(addprefix DERIVATIVE=$(derivative):,$(CI_PLACED_JOBS)))
CI_DERIVATIVE_BENCH := $(foreach derivative,$(DERIVATIVES),DERIVATIVE=$(derivative):bench)
CI_UNIT        := unit
CI_CHAINS      := CI_BENCH CI_BUS_ERROR CI_DERIVATIVE_BENCH CI_LAYOUT CI_GRADE CI_DERIVATIVE CI_UNIT
CI_LOGS        := $(BUILD)/ci

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	run_parts() { \
		for target in "$$@"; do \
			case $$target in *=*:*) args="$${target%%:*} $${target#*:}";; *) args=$$target;; esac; \
			log=$(CI_LOGS)/$$(echo "$$target" | tr ':=' '__').log; \
			echo "== $$target: started $$(date +%T)"; \
			if $(MAKE) $$args > $$log 2>&1; then echo "passed $$target" >> $$log.result; \
			else echo "FAILED $$target" >> $$log.result; fi; \
			echo "== $$target: $$(cat $$log.result) at $$(date +%T)"; \
		done; \
	}; \
	$(foreach chain,$(CI_CHAINS),run_parts $($(chain)) & ) \
	wait; \
	passed=0; failed=0; \
	for target in $(foreach chain,$(CI_CHAINS),$($(chain))); do \
		log=$(CI_LOGS)/$$(echo "$$target" | tr ':=' '__').log; \
		echo "== $$target"; cat $$log; \
		if grep -q '^passed' $$log.result 2>/dev/null; then passed=$$((passed + 1)); \
		else echo "FAILED: $$target"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Static drop of the grid at SS with the timer's default activity, an estimate until the testbench's
# workload gives the power
ir-estimate: spef
	LAYOUT_CORNERS=ss $(LAYOUT_CMD) flow/ir.tcl > $(LAYOUT_DIR)/ir.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/ir.log; exit 1; }
	@grep -E "^Net|Total power|Worstcase IR drop|Percentage drop" $(LAYOUT_DIR)/ir.log

# Hand-off views
# Liberty comes from one session a corner, written from a copy of the constraints without
# set_driving_cell. The slow session also writes the abstracts and both netlists. Every view is read
# back before the target ends, and a read-back that fails stops it.
HANDOFF_DIR     := $(CHECK_DIR)/handoff
VIEW_SDC_DIR    := $(HANDOFF_DIR)/view_constraints
HANDOFF_CORNERS := ss ff tt
HANDOFF_THREADS ?= 4
# Die width and height, then the width and height of the south-west keep-out (um), as frozen
HANDOFF_OUTLINE := 231.552 144.720 46.656 43.740
HANDOFF_ENV      = HANDOFF_DIR=$(HANDOFF_DIR) LAYOUT_THREADS=$(HANDOFF_THREADS)

handoff: clock-tables
	$(call run_stage,$(LAYOUT_DIR)/8_final_tt_spef,$(LAYOUT_DIR)/8_final.odb flow/setup.tcl flow/extract.tcl,LAYOUT_CORNERS=tt $(LAYOUT_CMD) flow/extract.tcl)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(VIEW_SDC_DIR)
	cp constraints/*.sdc constraints/*.tcl $(VIEW_SDC_DIR)/
	sed -i '/set_driving_cell/d' $(VIEW_SDC_DIR)/ports.tcl
	! grep -l set_driving_cell $(VIEW_SDC_DIR)/*
	for corner in $(HANDOFF_CORNERS); do \
		LAYOUT_CORNERS=$$corner VIEW_SDC_DIR=$(VIEW_SDC_DIR) $(HANDOFF_ENV) \
			$(LAYOUT_CMD) flow/views.tcl > $(HANDOFF_DIR)/views_$$corner.log 2>&1 \
			|| { tail -n 20 $(HANDOFF_DIR)/views_$$corner.log; exit 1; }; \
		cp $(LAYOUT_DIR)/8_final_$$corner.spef $(HANDOFF_DIR)/cnc_$$corner.spef; \
	done
	for mode in func shift; do \
		LAYOUT_CORNERS="$(HANDOFF_CORNERS)" SDC_MODE=$$mode $(HANDOFF_ENV) \
			$(LAYOUT_CMD) flow/write_sdc.tcl > $(HANDOFF_DIR)/sdc_$$mode.log 2>&1 \
			|| { tail -n 20 $(HANDOFF_DIR)/sdc_$$mode.log; exit 1; }; \
	done
	cp $(LAYOUT_DIR)/cnc.gds $(LAYOUT_DIR)/8_final.def $(HANDOFF_DIR)/
ifneq ($(ECO_BASE),)
# A metal-only ECO names the masks that differ from its base's, which a fab must make again, and fails if
# a layer of the power grid differs.
	python3 scripts/mask_diff.py $(BUILD)/eco/layout/cnc.gds $(LAYOUT_DIR)/cnc.gds --platform $(PLATFORM_DIR) \
		--frozen V7,M8,V8,M9 -o $(HANDOFF_DIR)/changed_masks.txt > $(HANDOFF_DIR)/mask_diff.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_DIR)/mask_diff.log; exit 1; }
	@tail -n 1 $(HANDOFF_DIR)/mask_diff.log
endif
	python3 scripts/clock_check.py --build $(LAYOUT_DIR) --only lanes --lanes $(HANDOFF_DIR)/lane_report.txt \
		> $(HANDOFF_DIR)/lane_check.log || { cat $(HANDOFF_DIR)/lane_check.log; exit 1; }
	python3 scripts/pin_table.py $(LAYOUT_DIR)/8_final.def doc/lane_pins.rst
	for corner in $(HANDOFF_CORNERS); do \
		LAYOUT_CORNERS=$$corner HANDOFF_OUTLINE="$(HANDOFF_OUTLINE)" $(HANDOFF_ENV) \
			$(LAYOUT_CMD) flow/readback_block.tcl > $(HANDOFF_DIR)/readback_block_$$corner.log 2>&1 \
			|| { grep -E '^(readback|FAIL|Error)' $(HANDOFF_DIR)/readback_block_$$corner.log; exit 1; }; \
	done
	HANDOFF_OUTLINE="$(HANDOFF_OUTLINE)" $(HANDOFF_ENV) $(LAYOUT_CMD) flow/readback_keepout.tcl \
		> $(HANDOFF_DIR)/readback_keepout.log 2>&1 \
		|| { grep -E '^(readback|FAIL|Error)' $(HANDOFF_DIR)/readback_keepout.log; exit 1; }
	for mode in func shift; do \
		for corner in $(HANDOFF_CORNERS); do \
			LAYOUT_CORNERS=$$corner SDC_MODE=$$mode $(HANDOFF_ENV) \
				$(LAYOUT_CMD) flow/readback_timing.tcl > $(HANDOFF_DIR)/readback_$${mode}_$$corner.log 2>&1 \
				|| { grep -E '^(readback|FAIL|Error)' $(HANDOFF_DIR)/readback_$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
	@grep -h -E '^readback: .*(read back|worst|keep-out taken)' $(HANDOFF_DIR)/readback_*.log
	@ls -l $(HANDOFF_DIR)

# Sign-off
# Cores that each whole sign-off run may use, pinned so that runs repeat. The signoff target runs its five
# configurations one after another with the machine's cores, since five side by side need more than its 47 GB.
SIGNOFF_JOBS ?= 8
SIGNOFF_SERIAL_JOBS := 14
# More options of each whole sign-off run of the signoff target: --release for a release's run
SIGNOFF_FLAGS ?=
OWN_CHECKS   := check-final check-slvt check-core-clock check-lanes equivalence-final scan-sim-final xcheck
# Checks of one build's kind beyond those: an ECO's incremental netlist, a grade's unchanged base, and the
# derivative's own figures and its comparison with the bus-error configuration
DERIVATIVE_CHECKS := strap-check sram-hold sram-activity compare
KIND_CHECKS  := $(if $(ECO_FLOW),equivalence-incremental)$(if $(GRADE),$(if $(REPAIR),,grade-unchanged))$(if $(DERIVATIVE),$(DERIVATIVE_CHECKS))
SIGNOFF_LOGS := $(BUILD)/signoff_logs

# One configuration: its layout and views, the sign-off run and the own checks. Every part runs even when
# an earlier one fails, and the target fails if any did.
signoff-config:
	status=0; \
	$(MAKE) finish handoff || status=1; \
	$(SIGNOFF_CMD) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_CONFIG) || status=1; \
	for check in $(OWN_CHECKS) $(KIND_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# Everything is rebuilt from nothing. The 1.00 GHz base comes first, since every other layout starts from
# it or takes its frozen outline. The layouts that build on it follow side by side (the bus-error ECO builds
# the bypass ECO first), and then the five configurations are signed off one after another, each with its
# own log in the build folder. The target fails if any part did. REPAIR=1 does the same for the five repaired
# configurations. --record is refused here, since one record run a configuration is the rule.
SIGNOFF_BUILDS := ECO= ECO=bypass ECO=bus_error $(addprefix GRADE=,$(GRADES)) $(addprefix DERIVATIVE=,$(DERIVATIVES))

signoff: clean
	@case " $(SIGNOFF_FLAGS) " in *" --record "*) echo "signoff: record one configuration at a time" \
		"(make BUILD_VARIABLE=value signoff-config SIGNOFF_FLAGS=--record)"; exit 1;; esac
	rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) ECO= finish > $(SIGNOFF_LOGS)/base_finish.log 2>&1 || status=1; \
	$(foreach build,$(if $(REPAIR),ECO=bypass) ECO=bus_error $(addprefix GRADE=,$(GRADES)) $(addprefix DERIVATIVE=,$(DERIVATIVES)),\
		( $(MAKE) $(build) finish > $(SIGNOFF_LOGS)/$(subst =,_,$(build))_finish.log 2>&1 || touch $(SIGNOFF_LOGS)/failed ) & ) \
	wait; \
	$(foreach build,$(SIGNOFF_BUILDS),\
		$(MAKE) $(build) SIGNOFF_JOBS=$(SIGNOFF_SERIAL_JOBS) signoff-config > $(SIGNOFF_LOGS)/$(subst =,_,$(build)).log 2>&1 \
		  || touch $(SIGNOFF_LOGS)/failed; ) \
	$(foreach derivative,$(DERIVATIVES),$(MAKE) DERIVATIVE=$(derivative) lef-pins >> $(SIGNOFF_LOGS)/lef_pins.log 2>&1 \
		|| touch $(SIGNOFF_LOGS)/failed; ) \
	for log in $(SIGNOFF_LOGS)/*.log; do echo "== $$log"; grep -E '^SIGNOFF|failed|Error' $$log | tail -n 5; done; \
	test $$status -eq 0 && test ! -e $(SIGNOFF_LOGS)/failed

# Layout cells by cause and power by group, from the final netlist and the last sign-off run
breakdown: finish
	python3 scripts/layout_breakdown.py --synth $(SYNTH_NETLIST) --final $(LAYOUT_DIR)/8_final_netlist.v \
		--signoff $(BUILD)/signoff/$(notdir $(basename $(SIGNOFF_CONFIG))) --json $(LAYOUT_DIR)/breakdown.json

# Layout picture of the routed design, small enough to keep beside the run records. A base with spares marks
# one cell of each cluster, the bypass ECO the cells it added, and the bus-error ECO the spares it used.
PICTURE_MARK := $(if $(ECO_FLOW),$(if $(ECO_BASE),$$(cat $(LAYOUT_DIR)/7_patch_spares.txt),*$(ECO)*),$(if $(filter 1,$(SPARE_CELLS)),spare_*_tie_low))

picture: finish
	PICTURE_DEF=$(LAYOUT_DIR)/8_final.def PICTURE_PNG=$(LAYOUT_DIR)/cnc_layout.png PICTURE_WIDTH=420 \
		PICTURE_MARK="$(PICTURE_MARK)" $(PICTURE_CMD) flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	@echo "wrote $(LAYOUT_DIR)/cnc_layout.png"

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/handoff $(BUILD)/eco $(BUILD)/eco_* $(BUILD)/grade_* \
		$(addprefix $(BUILD)/,$(DERIVATIVES)) $(BUILD)/repair_*
