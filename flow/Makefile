# Moonrise-ME physical flow: make -C flow [synth|floorplan|place|report|cts|route|finish|repair|ci|all]

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
ROOT := $(abspath $(CURDIR)/..)
export QT_QPA_PLATFORM := offscreen
RUN ?= base
# Detailed routing differs with the thread count, so every layout run uses
# the same count, the one the signed-off run used.
NUM_CORES := 12
WORK := $(ROOT)/build/flow
RESULTS := $(WORK)/results/asap7/moonrise_me/$(RUN)
LOGS := $(WORK)/logs/asap7/moonrise_me/$(RUN)
REPORTS := $(WORK)/reports/asap7/moonrise_me/$(RUN)

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin, and the RVT cells are loaded only for the RTL's clock gate.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

ORFS = cd $(ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(RUN) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: all synth floorplan place cts route finish repair eco eco-synth eco-edit eco-route eco-picture picture ci checks check-floorplan check-floorplan-bad \
	report early clean synth-run place-run finish-run repair-run eco-edit-run

# Each stage runs through flow/stage.sh, which skips it when the content of its
# inputs (the results before it, its scripts, the configuration) equals that of
# its last successful run, so that a new checkout redoes only the stages whose
# inputs changed, whatever the files' dates. Paths are from the project's root.
STAGE := cd $(ROOT) && flow/stage.sh
LAYOUTS := build/flow/results/asap7/moonrise_me
R := $(LAYOUTS)/$(RUN)
STAMPS = build/flow/stamps/$(RUN)
SDCS := constraints/common.sdc constraints/func.sdc constraints/shift.sdc
SYNTH_SOURCES ?= design.json $(shell cd $(ROOT) && python3 -c \
  "import json; print(' '.join(json.load(open('design.json'))['files']))")

all: place
	$(MAKE) finish

synth:
	$(STAGE) synth-$(RUN) $(STAMPS)/synth -i flow/config.mk flow/cell_counts.tcl $(SDCS) $(SYNTH_SOURCES) \
		-o $(R)/1_synth.odb $(R)/1_synth.sdc $(R)/1_2_yosys.v -- $(MAKE) -C flow synth-run

synth-run:
	$(ORFS) clean_synth
	$(ORFS) synth
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/cell_counts.tcl RUN_LOG_NAME_STEM=1_3_cell_counts

floorplan: synth
	$(STAGE) floorplan-$(RUN) $(STAMPS)/floorplan -i $(R)/1_synth.odb $(R)/1_synth.sdc flow/config.mk \
		flow/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/macros.tcl flow/regions.tcl flow/pdn.tcl \
		-o $(R)/2_floorplan.odb $(R)/2_floorplan.sdc -- $(MAKE) -C flow orfs-do-floorplan

# global placement, resizing, detailed placement, then setup repair
place: floorplan
	$(STAGE) place-$(RUN) $(STAMPS)/place -i $(R)/2_floorplan.odb $(R)/2_floorplan.sdc flow/config.mk \
		flow/pins.tcl flow/place.tcl flow/repair.tcl \
		-o $(R)/3_place.odb $(R)/3_place.sdc $(R)/placed.odb -- $(MAKE) -C flow place-run

place-run:
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/repair.tcl RUN_LOG_NAME_STEM=3_6_repair

# The clock tree stage stitches the scan chains first (clock.tcl).
cts: place
	$(STAGE) cts-$(RUN) $(STAMPS)/cts -i $(R)/3_place.odb $(R)/3_place.sdc $(R)/placed.odb flow/config.mk \
		flow/scan_stitch.tcl flow/clock.tcl flow/post_cts.tcl $(SDCS) \
		-o $(R)/4_cts.odb $(R)/4_cts.sdc -- $(MAKE) -C flow orfs-do-cts

route: cts
	$(STAGE) route-$(RUN) $(STAMPS)/route -i $(R)/4_cts.odb $(R)/4_cts.sdc flow/config.mk \
		-o $(R)/5_route.odb $(R)/5_route.sdc -- $(MAKE) -C flow orfs-do-route

finish: route
	$(STAGE) finish-$(RUN) $(STAMPS)/finish -i $(R)/5_route.odb $(R)/5_route.sdc flow/config.mk flow/final.tcl \
		-o $(R)/6_final.odb $(R)/6_final.sdc $(R)/6_final.v $(R)/6_final.gds -- $(MAKE) -C flow finish-run

finish-run:
	$(ORFS) do-finish
	$(ORFS) do-gds

# Repair on the routed database, as a run of its own (RUN-repair): sign-off's
# parasitics of the routed run, timing repair at the specification's hold
# margin, a route from the guides, then the final report and the GDS again.
REPAIR_RUN := $(RUN)-repair
REPAIR_RESULTS := $(WORK)/results/asap7/moonrise_me/$(REPAIR_RUN)
OBJECTS := $(WORK)/objects/asap7/moonrise_me
PARASITICS := $(ROOT)/build/signoff/$(RUN)-parasitics

repair: finish
	$(STAGE) repair-$(RUN) build/flow/stamps/$(REPAIR_RUN)/repair -i $(addprefix $(R)/,6_final.odb 6_final.sdc \
		1_synth.odb 1_2_yosys.v 1_synth.sdc clock_period.txt) flow/config.mk flow/routed_repair.tcl flow/held_route.tcl flow/check_route.tcl $(SDCS) \
		signoff/moonrise_me.toml signoff/moonrise_me.limits.toml \
		-o $(addprefix $(LAYOUTS)/$(REPAIR_RUN)/,6_final.odb 6_final.sdc 6_final.v 6_final.gds) \
		-- $(MAKE) -C flow repair-run

repair-run:
	cd $(ROOT) && signoff run signoff/moonrise_me.toml -D run=$(RUN) --only parasitics -j 4 --out $(PARASITICS)
	rm -rf $(REPAIR_RESULTS) $(OBJECTS)/$(REPAIR_RUN)
	mkdir -p $(REPAIR_RESULTS) $(WORK)/logs/asap7/moonrise_me/$(REPAIR_RUN) $(WORK)/reports/asap7/moonrise_me/$(REPAIR_RUN)
	cp $(RESULTS)/6_final.odb $(REPAIR_RESULTS)/6_routed.odb
	cp $(RESULTS)/6_final.sdc $(REPAIR_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(REPAIR_RESULTS)/6_final.sdc
	cp $(addprefix $(RESULTS)/,1_synth.odb 1_2_yosys.v 1_synth.sdc clock_period.txt) $(REPAIR_RESULTS)/
	cp -r $(OBJECTS)/$(RUN) $(OBJECTS)/$(REPAIR_RUN)
	$(MAKE) orfs-run RUN=$(REPAIR_RUN) RUN_SCRIPT=$(ROOT)/flow/routed_repair.tcl RUN_LOG_NAME_STEM=7_repair \
		REPAIR_SPEF_DIR=$(PARASITICS)/parasitics
	$(MAKE) orfs-do-6_report orfs-do-gds RUN=$(REPAIR_RUN)

# Functional ECO steps on the routed database: ECO=tiebreak starts from
# RUN-repair and ECO=background_skip from RUN-tiebreak. The step's patched RTL
# is synthesized as the netlist that the edit must equal, scripts/eco_build.py
# writes the edit, and the repair stage applies it (flow/eco_edit.tcl) ahead
# of its timing repair and route. The edit is one stage: it runs again, from
# the start's parasitics to the GDS, when any of its inputs changed.
ECO ?= tiebreak
ECO_NAME := $(if $(filter background_skip,$(ECO)),eco,tiebreak)
ECO_START := $(if $(filter background_skip,$(ECO)),$(RUN)-tiebreak,$(RUN)-repair)
ECO_START_CONFIG := $(if $(filter background_skip,$(ECO)),signoff/moonrise_me_tiebreak.toml -D run=$(RUN),signoff/moonrise_me.toml -D run=$(RUN)-repair)
ECO_RUN := $(RUN)-$(ECO_NAME)
ECO_RESULTS := $(WORK)/results/asap7/moonrise_me/$(ECO_RUN)
ECO_START_RESULTS := $(WORK)/results/asap7/moonrise_me/$(ECO_START)
ECO_WORK := $(ROOT)/build/eco-layout/$(ECO_NAME)
ECO_PARASITICS := $(ROOT)/build/signoff/$(ECO_START)-parasitics
ECO_FILES_REL = $(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(ROOT)/eco/$(ECO)/design.json'))['files']))")
ECO_FILES = $(addprefix $(ROOT)/,$(ECO_FILES_REL))

# Hold is repaired below 5 ps here, against the base's 10: the base's own
# paths end 8 to 10 ps after its route, and a margin of 10 spent 38 of the
# tie-break's 300 cells on them.
ECO_HOLD_MARGIN := 5
# The flops that an edit's nets reach are repaired to 8 ps more, since those
# nets are timed from placement estimates (flow/routed_repair.tcl).
ECO_EDIT_HOLD_MARGIN := 8

eco: eco-synth
	$(MAKE) eco-edit

# the edit of a step whose patched RTL is synthesized, its repair and route
ECO_START_R := $(LAYOUTS)/$(ECO_START)
eco-edit:
	test -f $(ECO_START_RESULTS)/6_final.odb
	$(STAGE) eco-$(ECO_NAME)-$(RUN) build/flow/stamps/$(ECO_RUN)/eco-edit \
		-i $(addprefix $(ECO_START_R)/,6_final.odb 6_final.sdc 6_final.v) $(LAYOUTS)/$(ECO_RUN)/1_2_yosys.v \
		flow/Makefile flow/config.mk flow/routed_repair.tcl flow/held_route.tcl flow/check_route.tcl flow/eco_edit.tcl $(SDCS) \
		scripts/eco_build.py scripts/eco_netlist.py \
		scripts/eco_check.py eco/$(ECO)/bindings.py eco/$(ECO)/patch.v eco/$(ECO)/design.json \
		signoff/moonrise_me.toml signoff/moonrise_me_tiebreak.toml signoff/moonrise_me.limits.toml \
		-o $(addprefix $(LAYOUTS)/$(ECO_RUN)/,6_final.odb 6_final.sdc 6_final.v 6_final.gds) \
		-- $(MAKE) -C flow eco-edit-run

eco-edit-run:
	rm -rf $(ECO_WORK)
	cd $(ROOT) && signoff run $(ECO_START_CONFIG) --only parasitics -j 4 --out $(ECO_PARASITICS)
	cd $(ROOT) && python3 scripts/eco_build.py $(ECO) $(ECO_START_RESULTS)/6_final.v $(ECO_RESULTS)/1_2_yosys.v $(ECO_WORK)
	$(MAKE) eco-route

# the step's patched RTL, synthesized
eco-synth:
	$(MAKE) -C $(ROOT) --no-print-directory eco-copies
	$(MAKE) synth RUN=$(ECO_RUN) VERILOG_FILES="$(ECO_FILES)" SYNTH_SOURCES="eco/$(ECO)/design.json $(ECO_FILES_REL)"

# the edit, timing repair and route of an ECO step whose edit is built
eco-route:
	cp $(ECO_START_RESULTS)/6_final.odb $(ECO_RESULTS)/6_routed.odb
	cp $(ECO_START_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp -r $(OBJECTS)/$(ECO_START)/. $(OBJECTS)/$(ECO_RUN)/
	mkdir -p $(WORK)/logs/asap7/moonrise_me/$(ECO_RUN) $(WORK)/reports/asap7/moonrise_me/$(ECO_RUN)
	$(MAKE) orfs-run RUN=$(ECO_RUN) RUN_SCRIPT=$(ROOT)/flow/routed_repair.tcl RUN_LOG_NAME_STEM=7_eco \
		REPAIR_SPEF_DIR=$(ECO_PARASITICS)/parasitics REPAIR_EDITS=$(ROOT)/flow/eco_edit.tcl \
		ECO_EDITS=$(ECO_WORK)/edits.tcl REPAIR_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		REPAIR_EDIT_HOLD_MARGIN=$(ECO_EDIT_HOLD_MARGIN)
	$(MAKE) orfs-do-6_report orfs-do-gds RUN=$(ECO_RUN)
	cd $(ROOT) && python3 scripts/eco_check.py $(ECO) $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/1_2_yosys.v $(ECO_WORK)/routed

# the ECO step's cells on its routed run
eco-picture:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_picture.tcl RUN_LOG_NAME_STEM=7_eco_picture OR_ARGS=-gui \
		FLOW_VARIANT=$(ECO_RUN) ECO_EDITS=$(ECO_WORK)/edits.tcl

# pictures of the routed design
picture: $(RESULTS)/6_final.gds
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/picture.tcl RUN_LOG_NAME_STEM=6_picture OR_ARGS=-gui

# timing and congestion figures of the placed design
report: place
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/report.tcl RUN_LOG_NAME_STEM=3_8_report OR_ARGS=-gui

# CI: synthesis to global placement in a run of its own, legalized, then the
# flow's checks and sign-off's early run. Global placement skips its
# timing-driven and routability passes here, which take most of the stage.
# It shares the machine with the function sign-off, so it takes eight threads.
ci:
	$(MAKE) floorplan RUN=ci NUM_CORES=8
	$(MAKE) orfs-3_3_place_gp RUN=ci NUM_CORES=8 GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
	$(MAKE) orfs-run RUN=ci NUM_CORES=8 RUN_SCRIPT=$(ROOT)/flow/legalize.tcl RUN_LOG_NAME_STEM=3_5_legalize
	$(MAKE) checks RUN=ci

# both modes side by side, four threads each
PLACED ?= $(RESULTS)/placed.odb
checks: check-floorplan
	cd $(ROOT) && \
	MODE=func PLACED_ODB=$(PLACED) openroad -no_splash -threads 4 -exit flow/ci_checks.tcl \
		> $(LOGS)/ci_checks_func.log 2>&1 & func=$$!; \
	cd $(ROOT) && \
	MODE=shift PLACED_ODB=$(PLACED) openroad -no_splash -threads 4 -exit flow/ci_checks.tcl \
		> $(LOGS)/ci_checks_shift.log 2>&1 & shift=$$!; \
	wait $$func; func_status=$$?; wait $$shift; shift_status=$$?; \
	grep -h -E "^(ok|FAIL|ci_checks)" $(LOGS)/ci_checks_func.log $(LOGS)/ci_checks_shift.log; \
	! grep -h -E "WARNING STA-[0-9]+.*(not found|matches nothing)" $(LOGS)/ci_checks_*.log && \
	test $$func_status -eq 0 -a $$shift_status -eq 0
	cd $(ROOT) && signoff run signoff/moonrise_me.toml --early $(PLACED)

check-floorplan:
	cd $(ROOT) && SYNTH_ODB=$(RESULTS)/1_synth.odb PLACED_ODB=$(PLACED) \
		openroad -no_splash -exit scripts/check_floorplan.tcl

# the check must reject a layout with a pin on the wrong edge
check-floorplan-bad:
	cd $(ROOT) && PLACED_ODB=$(PLACED) BAD_ODB=$(RESULTS)/misplaced_pin.odb \
		openroad -no_splash -exit flow/misplace_pin.tcl
	cd $(ROOT) && ! SYNTH_ODB=$(RESULTS)/1_synth.odb PLACED_ODB=$(RESULTS)/misplaced_pin.odb \
		openroad -no_splash -exit scripts/check_floorplan.tcl

clean:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(WORK)/objects/asap7/moonrise_me/$(RUN)

# any ORFS target, e.g. make orfs-clean_place
orfs-%:
	$(ORFS) $*
