FLOW_BUILD ?= build/flow
FLOW_CORES ?= 8
FLOW_WORK = $(abspath $(FLOW_BUILD))
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/bergamot_psw/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/bergamot_psw/base
FLOW_FINAL = $(FLOW_WORK)/results/asap7/bergamot_psw/eco
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_PYTHON ?= python3

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow's stage rules are not safe to run in parallel, so its make runs one job even
# under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_WORK) \
	FLOORPLAN_SIZE_MK=$(FLOW_WORK)/floorplan.mk \
	NUM_CORES=$(FLOW_CORES) \
	'DONT_USE_CELLS=$(FLOW_DONT_USE)'

CHECK_FLOORPLAN = openroad -no_init -no_splash -exit -python scripts/check_floorplan.py

.PHONY: synth floorplan place cts route finish eco ci-place ci-place-checks ci-floorplan-case flow-report flow-image \
	unit-cells image

# STAGES
synth:
	$(ORFS) synth

floorplan: synth
	$(FLOW_PYTHON) flow/size_floorplan.py $(FLOW_REPORTS)/synth_stat.txt \
		--macro fakeram_256x128 $(FLOW_PLATFORM)/lef/fakeram_256x128.lef $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x128.lib \
		--macro fakeregfile_128x64 $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
		> $(FLOW_WORK)/floorplan.mk.new
	cmp -s $(FLOW_WORK)/floorplan.mk.new $(FLOW_WORK)/floorplan.mk || mv $(FLOW_WORK)/floorplan.mk.new $(FLOW_WORK)/floorplan.mk
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/placed.odb

# The branch trim on the global routes runs in a session of its own after the tree step,
# and its database takes the place of the tree step's.
cts: place
	$(ORFS) cts
	test $(FLOW_RESULTS)/4_2_clock_balance.odb -nt $(FLOW_RESULTS)/4_1_cts.odb || \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_balance.tcl RUN_LOG_NAME_STEM=4_2_clock_balance
	cmp -s $(FLOW_RESULTS)/4_2_clock_balance.odb $(FLOW_RESULTS)/4_cts.odb || \
		cp $(FLOW_RESULTS)/4_2_clock_balance.odb $(FLOW_RESULTS)/4_cts.odb

# The trunk's nets get guides along their lines after the global route, with the pre-gate
# stages and the far branches' gates sized and their wires spaced, and that database takes
# the place of the global route's (flow/clock_lines.tcl). On route-13's global route this
# took the gclk insertion delay at SS from 376.4 to 328.1 ps (run lines-3). CLOCK_LINES=0
# builds release 1.1's flow.
CLOCK_LINES ?= 1

route: cts
ifeq ($(CLOCK_LINES),1)
	$(ORFS) grt
	cmp -s $(FLOW_RESULTS)/5_1_grt_lines.odb $(FLOW_RESULTS)/5_1_grt.odb || { \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_lines.tcl RUN_LOG_NAME_STEM=5_1_clock_lines && \
		cp $(FLOW_RESULTS)/5_1_grt_lines.odb $(FLOW_RESULTS)/5_1_grt.odb; }
endif
	$(ORFS) route

finish: route
	$(ORFS) finish

# The post-route ECO works on the base variant's final database and writes the eco
# variant's filled database, which the flow's final report and GDS merge then take. When
# the incremental route of the changed nets fails, every signal net is routed again.
# After each route the result is extracted and repaired again, hold in shift mode at FF on
# sign-off's shift constraints first (flow/eco_shift.tcl, one corner), then the functional
# round, and the nets that the repairs changed are routed, until a round changes nothing
# or ECO_ROUNDS have run. A
# round's route is never done again from scratch, because that would move the clock wires
# that the routed trim balanced: when it fails, the ECO keeps the last route and says so,
# and sign-off judges it.
ECO_ROUNDS ?= 3
# Before the routed trim, the local-tree nets with over 20 ps of wire at SS are split in two
# and routed (flow/eco_split.tcl); ECO_CLOCK_SPLIT=0 leaves them as the base variant built them.
ECO_CLOCK_SPLIT ?= 1
ECO_RUN = $(ORFS) FLOW_VARIANT=eco run
ECO_ROUTE = $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl

eco: finish
	mkdir -p $(FLOW_FINAL)
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=7_0_eco_extract
ifeq ($(ECO_CLOCK_SPLIT),1)
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_split.tcl RUN_LOG_NAME_STEM=7_0_eco_split
	ECO_ROUTE_ODB=7_0_eco_split.odb $(ECO_ROUTE) RUN_LOG_NAME_STEM=7_0_eco_split_route
	mv $(FLOW_FINAL)/6_1_fill.odb $(FLOW_FINAL)/7_0_eco_split_routed.odb
	ECO_EXTRACT_ODB=7_0_eco_split_routed.odb $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
		RUN_LOG_NAME_STEM=7_0_eco_extract_split
	ECO_SOURCE_ODB=7_0_eco_split_routed.odb $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_1_eco
else
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_1_eco
endif
	$(ECO_ROUTE) RUN_LOG_NAME_STEM=7_2_eco_route || ECO_ROUTE_ALL=1 $(ECO_ROUTE) RUN_LOG_NAME_STEM=7_2_eco_route_all
	for round in $$(seq $(ECO_ROUNDS)); do \
		ECO_EXTRACT_ODB=6_1_fill.odb ECO_EXTRACT_SPEF=7_eco_round_$$round.spef \
			$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=7_3_eco_extract_$$round || exit 1; \
		ECO_ROUND=$$round $(ECO_RUN) CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=7_4_eco_shift_$$round || exit 1; \
		ECO_ROUND=$$round ECO_ROUND_ODB=7_3_eco_shift_$$round.odb \
			$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl RUN_LOG_NAME_STEM=7_4_eco_round_$$round || exit 1; \
		test "$$(cat $(FLOW_FINAL)/7_eco_round_$$round.nets)" -eq 0 && break; \
		ECO_ROUTE_ODB=7_3_eco_round_$$round.odb $(ECO_ROUTE) RUN_LOG_NAME_STEM=7_5_eco_route_$$round || \
			{ echo "eco: the route of repair round $$round failed, the ECO keeps the route before it"; break; }; \
	done
	cp $(FLOW_RESULTS)/6_final.sdc $(FLOW_FINAL)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# CI
# Synthesis through detailed placement, then the placed design's constraints, macros and
# supplies in each mode, its floorplan and scan targets, and the timing summary.
ci-place: place ci-place-checks ci-floorplan-case flow-report

ci-place-checks: place
	for mode in flow func shift; do \
		CHECK_MODE=$$mode $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$$mode || exit 1; \
	done
	$(CHECK_FLOORPLAN) $(FLOW_WORK)/placed.odb $(FLOW_WORK)/floorplan.mk flow/config.mk

# The floorplan check must fail on its bad case, with its own summary and status 1, not
# by a crash.
ci-floorplan-case: place
	$(CHECK_FLOORPLAN) tests/cases/floorplan_bad.def tests/cases/floorplan_bad.mk tests/cases/floorplan_bad.mk \
		> $(FLOW_WORK)/floorplan_bad.log 2>&1; status=$$?; \
	grep -E '^check_floorplan: [0-9]+ passed, [1-9][0-9]* failed' $(FLOW_WORK)/floorplan_bad.log && test $$status -eq 1

# REPORTS
flow-report: place
	for mode in func shift; do \
		REPORT_MODE=$$mode $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_timing_$$mode || exit 1; \
	done

flow-image:
	IMAGE_ODB=$(FLOW_WORK)/placed.odb IMAGE_PNG=$(FLOW_WORK)/placed.png $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/image.tcl RUN_LOG_NAME_STEM=image

# The routed design after the ECO, without its supply nets, with the gclk trunk drawn
# over it. The README's picture is this file, copied into doc/images once its run is recorded.
ROUTED_DEF ?= $(FLOW_FINAL)/6_final.def
ROUTED_PNG ?= $(BUILD)/routed.png

image:
	$(FLOW_PYTHON) flow/image.py $(ROUTED_DEF) $(ROUTED_PNG)

# Cells of each unit from the flow's synthesis with every module kept, in its own work
# folder, and flops of each register group from a flat generic synthesis of the same
# canonical RTLIL, which keeps the register names.
UNITS_WORK = $(abspath $(BUILD))/units
UNITS_RESULTS = $(UNITS_WORK)/results/asap7/bergamot_psw/base

unit-cells:
	$(ORFS) WORK_HOME=$(UNITS_WORK) SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth
	UNITS_RTLIL=$(UNITS_RESULTS)/1_1_yosys_canonicalize.rtlil UNITS_JSON=$(UNITS_WORK)/flops.json \
		yosys -q -l $(UNITS_WORK)/flops.log -c scripts/unit_registers.tcl
	$(FLOW_PYTHON) scripts/count_cells.py $(UNITS_WORK)/reports/asap7/bergamot_psw/base/synth_stat.txt \
		$(UNITS_WORK)/flops.json | tee $(UNITS_WORK)/cells.rst

# SIGN-OFF
# The flow from synthesis to the GDS after the ECO, the sign-off command over every check, then the
# project's own measurements of what the command does not judge, the checks of the hand-off
# views, and the layout picture. Every step runs even when an earlier one fails, and make
# signoff fails if any did. The steps read the databases that make eco left and do not run
# the flow again themselves.
SIGNOFF_STEPS := signoff-run signoff-clocks signoff-targets scan fourstate views views-check image

.PHONY: signoff $(SIGNOFF_STEPS)

signoff: eco
	$(MAKE) --no-print-directory -k $(SIGNOFF_STEPS)

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_WORK) --record

# Insertion delay, skew, gate spread and gated share at SS, TT and FF, and the trunk plan's
# table of them (doc/trunk_plan_table.rst is that table from a recorded run)
MEASURE_RUN ?= of commit $(shell git rev-parse --short HEAD)

signoff-clocks:
	MEASURE_ODB=$(FLOW_FINAL)/6_final.odb MEASURE_TABLE=$(FLOW_WORK)/trunk_plan_table.rst MEASURE_RUN="$(MEASURE_RUN)" \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/measure_clocks.tcl RUN_LOG_NAME_STEM=measure_clocks

# Utilisation of the L and the SLVT share of the routed design, with its SS timing
signoff-targets:
	for mode in func shift; do \
		REPORT_STAGE=final REPORT_MODE=$$mode $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl \
			RUN_LOG_NAME_STEM=final_timing_$$mode || exit 1; \
	done

# HAND-OFF VIEWS
# One session for each mode and corner writes the timing model and the constraints; the
# first also extracts the SPEF and writes the abstract and the netlists. The min library
# beside each model is written from that session's early arrivals at the outputs. The
# shift model leaves scan_en free, because the kit's ICG gives GCLK the function
# "(!VDD) + (VSS)": once its SE pin is constant, OpenSTA holds every gated clock still,
# and 13,923 of the 14,851 SI pins went untimed on route-9's ECO. Free, scan_en and the D
# pins are timed against scan_clk as well. The case is set again before the mode's
# constraints are written, after the reference registers have been chosen on the running
# clocks.
VIEWS_ODB ?= $(FLOW_FINAL)/6_final.odb
VIEWS_GDS ?= $(FLOW_FINAL)/6_final.gds
VIEWS_DIR ?= build/views
VIEWS_CORES ?= 4
# A Python with KLayout's module
LAYOUT_PYTHON ?= $(PYTHON_EXE)
VIEWS_CORNERS = slow fast typical
VIEWS_MODES = func shift
VIEWS_SDC_func = constraints/bergamot_psw.sdc
VIEWS_SDC_shift = constraints/shift.sdc
VIEWS_FILES = bergamot_psw.gds bergamot_psw.lef bergamot_psw.v bergamot_psw_physical.v bergamot_psw.spef \
	bergamot_psw_chains.txt \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),bergamot_psw_$(mode)_$(corner).lib \
		bergamot_psw_$(mode)_$(corner)_min.lib bergamot_psw_$(mode)_$(corner).sdc))
# The paths go on the flow's command line, made absolute, because a path set on make's
# own command line reaches the flow as well and would override one in the environment.
VIEWS_RUN = $(ORFS) NUM_CORES=$(VIEWS_CORES) VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) run

.PHONY: views

views:
	rm -f $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	mkdir -p $(VIEWS_DIR) $(FLOW_WORK)
	for mode in $(VIEWS_MODES); do \
		case $$mode in func) sdc=$(VIEWS_SDC_func); free=;; shift) sdc=$(VIEWS_SDC_shift); free=scan_en;; esac; \
		grep -v -e '^set_driving_cell' -e '^set_load' -e "^set_case_analysis .*$${free:-none}\]$$" $$sdc \
			> $(FLOW_WORK)/views_$${mode}_model.sdc; \
		grep -e '^set_driving_cell' -e '^set_load' $$sdc > $(FLOW_WORK)/views_$${mode}_drivers.sdc || exit 1; \
		grep -e '^set_timing_derate' $$sdc > $(FLOW_WORK)/views_$${mode}_derates.sdc || exit 1; \
		grep -e "^set_case_analysis .*$${free:-none}\]$$" $$sdc > $(FLOW_WORK)/views_$${mode}_cases.sdc; \
	done
	for corner in $(VIEWS_CORNERS); do \
		for mode in $(VIEWS_MODES); do \
			VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_SDC=$(FLOW_WORK)/views_$${mode}_model.sdc \
				VIEWS_DRIVERS=$(FLOW_WORK)/views_$${mode}_drivers.sdc VIEWS_CASES=$(FLOW_WORK)/views_$${mode}_cases.sdc \
				VIEWS_DERATES=$(FLOW_WORK)/views_$${mode}_derates.sdc VIEWS_ARRIVALS=$(FLOW_WORK)/views_$${mode}_$${corner}_arrivals.txt \
				$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$${mode}_$$corner || exit 1; \
			$(PYTHON) flow/views_min.py $(VIEWS_DIR)/bergamot_psw_$${mode}_$$corner.lib \
				$(FLOW_WORK)/views_$${mode}_$${corner}_arrivals.txt $(VIEWS_DIR)/bergamot_psw_$${mode}_$${corner}_min.lib || exit 1; \
		done; \
	done
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/scan_chains.tcl RUN_LOG_NAME_STEM=views_chains
	$(LAYOUT_PYTHON) flow/views_gds.py $(VIEWS_GDS) $(VIEWS_DIR)/bergamot_psw.gds $(FLOW_PLATFORM)/KLayout/asap7.lyp
	cd $(VIEWS_DIR) && for file in $(VIEWS_FILES); do \
		if test -s $$file; then ls -l $$file; else echo "views: $$file is missing or empty"; missing=1; fi; \
	done; test -z "$$missing"

# HAND-OFF VIEW CHECKS
# The LEF and GDS are read back against the floorplan, and the Liberty views of both modes
# are timed in a wrapper against the routed database with its SPEF at SS, FF and TT, the
# max library for setup and the min library for hold. In shift both sides leave scan_en
# free, as the shift views are written, because OpenSTA passes no clock through the kit's
# ICG with SE held at 1. Every check runs even when one fails.
VIEWS_CHECK_DIR ?= build/views_check
VIEWS_CHECK_CORNERS = slow fast typical
CHECK_VIEWS = $(LAYOUT_PYTHON) scripts/check_views.py $(VIEWS_DIR) $(FLOW_WORK)/floorplan.mk
CHECK_LIBERTY = $(PYTHON) scripts/check_liberty.py $(VIEWS_DIR)/bergamot_psw_$(2)_$(1).lib \
	$(VIEWS_DIR)/bergamot_psw_$(2)_$(1)_min.lib $(VIEWS_DIR)/bergamot_psw_$(2)_$(1).sdc \
	$(VIEWS_ODB) $(VIEWS_DIR)/bergamot_psw.spef --corner $(1) $(if $(filter shift,$(2)),--free scan_en)

.PHONY: views-check views-case

views-check:
	status=0; \
	$(CHECK_VIEWS) --out $(VIEWS_CHECK_DIR)/views || status=1; \
	for corner in $(VIEWS_CHECK_CORNERS); do \
		$(call CHECK_LIBERTY,$${corner},func) --out $(VIEWS_CHECK_DIR)/liberty_$$corner || status=1; \
		$(call CHECK_LIBERTY,$${corner},shift) --out $(VIEWS_CHECK_DIR)/liberty_shift_$$corner || status=1; \
	done; \
	exit $$status

# Each check must fail on the bad input that it makes itself, at the item that the fault
# breaks, with its own summary and status 1. The Liberty faults are timed at SS, one of them
# on the shift view as well (shift-late-hold). The min
# library's generator must refuse arrivals that do not give the max library's tables,
# here with bin_ready's late rise 10 ps after the SS session's.
VIEWS_CASES = views:north-pin:'^FAIL lef pin sides' views:notch-obstruction:'^FAIL lef notch free' \
	liberty:remove:'^FAIL +bin_valid\[0\] +setup' liberty:scale:'^FAIL +bin_ready +setup' \
	liberty:late-hold:'^FAIL +bin_ready +hold' liberty:shift-late-hold:'^FAIL +bin_ready +hold'

views-case:
	mkdir -p $(VIEWS_CHECK_DIR)/case
	for case in $(VIEWS_CASES); do \
		check=$${case%%:*}; rest=$${case#*:}; fault=$${rest%%:*}; expected=$${rest#*:}; \
		log=$(VIEWS_CHECK_DIR)/case/$$fault.log; \
		if test $$check = views; then \
			$(CHECK_VIEWS) --out $(VIEWS_CHECK_DIR)/case/$$fault --fault $$fault > $$log 2>&1; status=$$?; \
		elif test $$fault = shift-late-hold; then \
			$(call CHECK_LIBERTY,slow,shift) --out $(VIEWS_CHECK_DIR)/case/$$fault --fault late-hold > $$log 2>&1; status=$$?; \
		else \
			$(call CHECK_LIBERTY,slow,func) --out $(VIEWS_CHECK_DIR)/case/$$fault --fault $$fault > $$log 2>&1; status=$$?; \
		fi; \
		cat $$log; \
		grep -qE "$$expected" $$log && grep -qE "^check_$$check: [0-9]+ passed, [1-9][0-9]* failed" $$log \
			&& test $$status -eq 1 || { echo "views-case: $$fault did not fail as expected"; exit 1; }; \
	done
	awk '$$1 == "bin_ready" { $$2 += 10 } { print }' $(FLOW_WORK)/views_func_slow_arrivals.txt \
		> $(VIEWS_CHECK_DIR)/case/late-arrival.txt
	log=$(VIEWS_CHECK_DIR)/case/late-arrival.log; \
	$(PYTHON) flow/views_min.py $(VIEWS_DIR)/bergamot_psw_func_slow.lib $(VIEWS_CHECK_DIR)/case/late-arrival.txt \
		$(VIEWS_CHECK_DIR)/case/late-arrival_min.lib > $$log 2>&1; status=$$?; \
	cat $$log; \
	grep -q '^views_min: bin_ready rise: the table gives' $$log && test $$status -eq 1 \
		|| { echo "views-case: late-arrival did not fail as expected"; exit 1; }
