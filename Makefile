# Moonrise-ME build and check targets
SIGNOFF_CONFIG := signoff/moonrise_me.toml
PYTHON ?= python3
JOBS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: test model-test cases-check xcheck crossing-check crossing-check-bad scan-check function flow-ci signoff layout sign-off-run \
	targets-check targets-check-bad frozen-check frozen-check-bad views views-check views-check-bad eco-copies \
	eco-layout eco-sign-off-run sign-off-once stage-check stage-check-bad eco-check-bad cones-check cones-check-bad clean

# CI test command. The sign-off function run and the flow's early run take
# most of the time and share nothing, so they run side by side.
test: model-test cases-check stage-check stage-check-bad xcheck crossing-check
	mkdir -p build
	$(MAKE) function > build/function.log 2>&1 & function=$$!; \
	$(MAKE) flow-ci; flow_status=$$?; \
	wait $$function; function_status=$$?; \
	cat build/function.log; \
	test $$function_status -eq 0 -a $$flow_status -eq 0

# reference model unit tests and bank-map check
model-test:
	$(PYTHON) -m pytest -q tests

# the committed cases must equal a fresh run of their generator (tests/cases/views
# and tests/cases/eco hold the views check's netlist and the ECO build's bad
# patch, which the generator does not write)
cases-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases >/dev/null
	diff -r -x views -x eco tests/cases build/cases

# no control output unknown after each reset, four-state
xcheck:
	tests/xcheck/run.sh

# full run: a clean build to GDS and its repair on the routed database, then
# sign-off and the project's own checks on the repaired database (RUN-repair)
RUN ?= final
SIGNED := $(RUN)-repair
RESULTS := build/flow/results/asap7/moonrise_me/$(SIGNED)
LAYOUTS := build/flow/results/asap7/moonrise_me

# both crossings across each reset, at the design's clocks, at each bound of their
# ratio, for a commit at 0.5 and 20 ns, and with any one or two synchronizers
# resolving a cycle late
crossing-check:
	tests/crossing/run.sh

# The crossing check must reject a snapshot that takes the defaults under a
# register reset, and every run of cfg_regs just past a bound of the clock
# ratio or of the core reset's length must fail.
# Exit status 1 is a failed check, 2 a check that could not run. The settings
# run itself must fail, because another run's failure would also give 1.
crossing-check-bad:
	rm -rf build/crossing_bad && mkdir -p build/crossing_bad && cp rtl/*.sv build/crossing_bad/
	sed -i 's/  assign snapshot_load = settings_start & (commit_start | defaults_due) & !cfg_rst;/  assign snapshot_load = (settings_start \& (commit_start | defaults_due)) | cfg_rst;/' \
		build/crossing_bad/cfg_regs.sv
	! cmp -s rtl/cfg_regs.sv build/crossing_bad/cfg_regs.sv
	tests/crossing/run.sh build/crossing_bad > build/crossing_bad.log; status=$$?; \
		cat build/crossing_bad.log; \
		test $$status -eq 1 && grep -Eq '^crossing: FAIL in .*\bsettings\b' build/crossing_bad.log
	tests/crossing/run.sh --past-bound

# the stage runner skips a stage only when its inputs' content is unchanged
stage-check:
	tests/stage/run.sh

# ... and the check must reject a runner that goes by the stamp's presence alone
stage-check-bad:
	mkdir -p build/stage-bad
	sed 's/\[ "$$(cat "$$stamp")" = "$$key" \]/true/' flow/stage.sh > build/stage-bad/stage.sh
	! cmp -s flow/stage.sh build/stage-bad/stage.sh
	chmod +x build/stage-bad/stage.sh
	STAGE_RUNNER=build/stage-bad/stage.sh tests/stage/run.sh; test $$? -eq 1

# scan shift through every chain of a stitched database (run after the clock tree)
SCAN_DATABASE ?= $(RESULTS)/6_final.odb
scan-check:
	$(PYTHON) tests/scan/run.py $(SCAN_DATABASE)

# testbench, coverage and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# synthesis through global placement, early sign-off and floorplan check
flow-ci:
	$(MAKE) -C flow ci

# The base, then the two ECO steps on it. Both steps' patched RTL is
# synthesized beside the base's layout. Each step's sign-off runs beside the
# layout of the next step, at JOBS_BESIDE threads, and the last one at JOBS
# beside the project's own checks; no two sign-offs overlap, since each
# records its figures. Every check runs even after one fails, and the target
# fails at the end.
JOBS_BESIDE ?= 4
signoff:
	mkdir -p build/signoff-logs
	status=0; \
	{ $(MAKE) -C flow eco-synth RUN=$(RUN) ECO=tiebreak && \
	  $(MAKE) -C flow eco-synth RUN=$(RUN) ECO=background_skip; } > build/signoff-logs/eco-synth.log 2>&1 & synth=$$!; \
	$(MAKE) layout || status=1; \
	wait $$synth || { status=1; tail -n 20 build/signoff-logs/eco-synth.log; }; \
	$(MAKE) sign-off-run JOBS=$(JOBS_BESIDE) > build/signoff-logs/moonrise_me.log 2>&1 & base=$$!; \
	$(MAKE) -C flow eco-edit RUN=$(RUN) ECO=tiebreak || status=1; \
	wait $$base || status=1; \
	$(MAKE) eco-sign-off-run ECO_CONFIGS=tiebreak JOBS=$(JOBS_BESIDE) \
		> build/signoff-logs/moonrise_me_tiebreak.log 2>&1 & tiebreak=$$!; \
	$(MAKE) -C flow eco-edit RUN=$(RUN) ECO=background_skip || status=1; \
	wait $$tiebreak || status=1; \
	$(MAKE) eco-sign-off-run ECO_CONFIGS=eco > build/signoff-logs/moonrise_me_eco.log 2>&1 & eco=$$!; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) crossing-check crossing-check-bad || status=1; \
	for run in $(SIGNED) $(RUN)-tiebreak $(RUN)-eco; do \
		$(MAKE) scan-check SCAN_DATABASE=$(LAYOUTS)/$$run/6_final.odb || status=1; \
	done; \
	$(MAKE) targets-check || status=1; \
	$(MAKE) targets-check SIGNED=$(RUN)-eco || status=1; \
	$(MAKE) targets-check-bad || status=1; \
	$(MAKE) frozen-check frozen-check-bad || status=1; \
	$(MAKE) frozen-check START_ODB=$(LAYOUTS)/$(SIGNED)/6_final.odb \
		EDITED_ODB=$(LAYOUTS)/$(RUN)-tiebreak/6_final.odb || status=1; \
	$(MAKE) frozen-check START_ODB=$(LAYOUTS)/$(RUN)-tiebreak/6_final.odb \
		EDITED_ODB=$(LAYOUTS)/$(RUN)-eco/6_final.odb || status=1; \
	$(MAKE) eco-check-bad || status=1; \
	$(MAKE) cones-check cones-check-bad || status=1; \
	wait $$eco || status=1; \
	tail -n 4 build/signoff-logs/moonrise_me*.log; \
	exit $$status

layout:
	$(MAKE) -C flow all RUN=$(RUN)
	$(MAKE) -C flow repair RUN=$(RUN)

# A sign-off run is a stage too (flow/stage.sh): it is skipped when the
# database it judges and every committed file that it may read, all but the
# documents and run records, are as they were at its last passing run. Each
# run keeps a copy of the figures file that it recorded in its folder.
SIGNOFF_SOURCES = $(shell git ls-files | grep -v -E '^(doc|runs)/|^README.md$$')
signoff_files = $(addprefix $(LAYOUTS)/$(1)/,6_final.odb 6_final.gds 6_final.v 1_2_yosys.v)
sign-off-run:
	flow/stage.sh signoff-moonrise_me build/flow/stamps/signoff/moonrise_me \
		-i $(call signoff_files,$(SIGNED)) $(SIGNOFF_SOURCES) -o build/signoff/moonrise_me/report.json \
		-- $(MAKE) sign-off-once NAME=moonrise_me CONFIG="$(SIGNOFF_CONFIG) -D run=$(SIGNED)"

sign-off-once:
	signoff run $(CONFIG) -j $(JOBS) --record --out build/signoff/$(NAME)
	cp runs/signoff.csv build/signoff/$(NAME)/recorded.csv

# ECO steps on the repaired base: the tie-break, then background skip on it
eco-layout:
	$(MAKE) -C flow eco RUN=$(RUN) ECO=tiebreak
	$(MAKE) -C flow eco RUN=$(RUN) ECO=background_skip

ECO_CONFIGS ?= tiebreak eco
eco-sign-off-run:
	status=0; \
	for name in $(ECO_CONFIGS); do \
		flow/stage.sh signoff-moonrise_me_$$name build/flow/stamps/signoff/moonrise_me_$$name \
			-i $(call signoff_files,$(RUN)-$$name) $(LAYOUTS)/$(RUN)-repair/6_final.odb $(LAYOUTS)/$(RUN)-tiebreak/6_final.odb \
			$(SIGNOFF_SOURCES) -o build/signoff/moonrise_me_$$name/report.json \
			-- $(MAKE) sign-off-once NAME=moonrise_me_$$name \
			CONFIG="signoff/moonrise_me_$$name.toml -D run=$(RUN)" || status=1; \
	done; \
	exit $$status

# The ECO build's own simulation check must reject a tie-break patch that
# drops the tie from one loop, and a background-skip patch that leaves the
# cost multiplexer's per-entry mode select unchanged.
eco-check-bad:
	mkdir -p build/eco-layout
	ECO_PATCH_DIR=tests/cases/eco/tiebreak_bad $(PYTHON) scripts/eco_build.py tiebreak \
		$(LAYOUTS)/$(SIGNED)/6_final.v $(LAYOUTS)/$(RUN)-tiebreak/1_2_yosys.v build/eco-layout/tiebreak-bad \
		> build/eco-layout/tiebreak-bad.log 2>&1; test $$? -ne 0
	grep "the edited netlist differs" build/eco-layout/tiebreak-bad.log
	ECO_PATCH_DIR=tests/cases/eco/background_skip_bad $(PYTHON) scripts/eco_build.py background_skip \
		$(LAYOUTS)/$(RUN)-tiebreak/6_final.v $(LAYOUTS)/$(RUN)-eco/1_2_yosys.v build/eco-layout/background-skip-bad \
		> build/eco-layout/background-skip-bad.log 2>&1; test $$? -ne 0
	grep "the edited netlist differs" build/eco-layout/background-skip-bad.log

# The background-skip step leaves the SAD array as the tie-break step has it:
# the fan-in cone of every SAD register must equal the tie-break step's.
# Sign-off's rtl check reported 288 SAD registers different on two of that
# step's layouts (runs c2-eco and c2-eco-2) and proved them on the next.
CONES_START ?= $(LAYOUTS)/$(RUN)-tiebreak/6_final.v
CONES_EDITED ?= $(LAYOUTS)/$(RUN)-eco/6_final.v
CONES ?= u_sad\..*
cones-check:
	$(PYTHON) scripts/check_same_cones.py $(CONES_START) $(CONES_EDITED) '$(CONES)' build/cones

# the cone check must reject a netlist with one SAD register's D cell changed
cones-check-bad:
	$(PYTHON) scripts/make_bad_cone.py $(CONES_EDITED) 'u_sad/g_column[0].u_column/diff_q[1][0]' build/cones_bad/bad.v
	$(PYTHON) scripts/check_same_cones.py $(CONES_START) build/cones_bad/bad.v '$(CONES)' build/cones_bad; \
		test $$? -eq 1

# outline, pins, utilization, SLVT share, clock insertion and spread of the routed design
targets-check:
	SYNTH_ODB=$(RESULTS)/1_synth.odb PLACED_ODB=$(RESULTS)/6_final.odb \
		openroad -no_splash -exit scripts/check_floorplan.tcl
	FINAL_ODB=$(RESULTS)/6_final.odb openroad -no_splash -threads 4 -exit scripts/check_layout.tcl

# the layout check must reject a design with too many SLVT cells
targets-check-bad:
	FINAL_ODB=$(RESULTS)/6_final.odb BAD_ODB=build/slvt_heavy.odb \
		openroad -no_splash -exit scripts/make_slvt_heavy.tcl
	! FINAL_ODB=build/slvt_heavy.odb openroad -no_splash -threads 4 -exit scripts/check_layout.tcl

# macros and power grid of an edited database against its start (by default
# the repaired run against the flow's own)
START_ODB ?= build/flow/results/asap7/moonrise_me/$(RUN)/6_final.odb
EDITED_ODB ?= $(RESULTS)/6_final.odb
frozen-check:
	START_ODB=$(START_ODB) EDITED_ODB=$(EDITED_ODB) openroad -no_splash -exit scripts/check_frozen.tcl

# the check must reject a database with one macro moved
frozen-check-bad:
	FINAL_ODB=$(EDITED_ODB) BAD_ODB=build/moved_macro.odb openroad -no_splash -exit scripts/make_moved_macro.tcl
	! START_ODB=$(START_ODB) EDITED_ODB=build/moved_macro.odb openroad -no_splash -exit scripts/check_frozen.tcl

# hand-off views of the routed database of run RUN (for the base,
# RUN=final-repair VIEWS=build/views/base): GDS, LEF, netlist, SPEF, SDC by
# mode, Liberty by corner, and the hash of the database they came from
VIEWS ?= build/views/$(RUN)
VIEWS_RESULTS = build/flow/results/asap7/moonrise_me/$(RUN)
VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
views:
	test -f $(VIEWS_ODB)
	mkdir -p $(VIEWS)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/moonrise_me.gds
	VIEW=layout FINAL_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS) \
		openroad -no_splash -threads 4 -exit flow/views.tcl
	for mode in func shift; do \
		VIEW=sdc MODE=$$mode FINAL_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS) \
			openroad -no_splash -threads 4 -exit flow/views.tcl || exit 1; \
	done
	for corner in SS TT FF; do \
		VIEW=liberty CORNER=$$corner FINAL_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS) \
			openroad -no_splash -threads 4 -exit flow/views.tcl || exit 1; \
	done
	sha256sum $(VIEWS_ODB) > $(VIEWS)/database.sha256

# Each view read back by the tool that takes it, and the timing of netlist and
# SPEF against the sign-off report of the same database. Exit status 1 is a
# mismatch, 2 a check that could not run.
SIGNOFF_REPORT ?= build/signoff/moonrise_me/report.json
views-check:
	$(PYTHON) scripts/check_views.py --views $(VIEWS) --database $(VIEWS_ODB) --report $(SIGNOFF_REPORT)

# the check must reject a LEF with one pin removed
views-check-bad:
	mkdir -p build/views_bad
	$(PYTHON) scripts/make_bad_lef.py $(VIEWS)/moonrise_me.lef build/views_bad/moonrise_me.lef
	$(PYTHON) scripts/check_views.py --views $(VIEWS) --lef build/views_bad/moonrise_me.lef --only pins \
		--out build/views_bad/check; test $$? -eq 1

# ECO steps: copies of the RTL and testbench with each step's patches applied,
# the tie-break on the base (build/eco/tiebreak), then background skip on the
# tie-break (build/eco/eco)
eco-copies:
	rm -rf build/eco
	mkdir -p build/eco/tiebreak build/eco/eco
	cp -r rtl tb build/eco/tiebreak/
	patch -s -p1 -d build/eco/tiebreak < eco/tiebreak/rtl.patch
	patch -s -p1 -d build/eco/tiebreak < eco/tiebreak/tb.patch
	cp -r build/eco/tiebreak/rtl build/eco/tiebreak/tb build/eco/eco/
	patch -s -p1 -d build/eco/eco < eco/background_skip/rtl.patch
	patch -s -p1 -d build/eco/eco < eco/background_skip/tb.patch

clean:
	rm -rf build/*
