SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD ?= $(shell command -v openroad)
YOSYS ?= $(shell command -v yosys)
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

BUILD_DIR ?= $(CURDIR)/build/vpe
VERILOG_FILES ?= $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
SDC_FILE ?= $(CURDIR)/constraints/vpe_flow.sdc
export BUILD_DIR VERILOG_FILES SDC_FILE

ORFS_WORK = $(BUILD_DIR)/orfs
RESULTS = $(ORFS_WORK)/results/sky130hd/vpe/base
LOGS = $(ORFS_WORK)/logs/sky130hd/vpe/base
STAMPS = $(BUILD_DIR)/stamps
ORFS_CALL = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD) YOSYS_EXE=$(YOSYS)
ORFS = $(ORFS_CALL) DESIGN_CONFIG=$(CURDIR)/flow/config.mk
# stages after placement add their own settings
ORFS_BACKEND = $(ORFS_CALL) DESIGN_CONFIG=$(CURDIR)/flow/backend.mk
ORFS_ROUTE = $(ORFS_CALL) DESIGN_CONFIG=$(CURDIR)/flow/route.mk

# SRAM timing view
# Run-time copy with the address and mask inputs held to 0.5 ns, the limit that
# the view gives its other inputs. Its own 0.04 ns stops repair_design.
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB = $(BUILD_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib

$(SRAM_LIB): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(dir $@)
	sed 's/max_transition *: *0.04 *;/max_transition : 0.5 ;/' $< > $@

# Stages run again when the content of their inputs changes. Each stamp holds the
# hash of the inputs that built the stage, and each stage's inputs include the
# stamp of the stage before it.
# Inputs are named relative to the build folder or the checkout, and by file name
# elsewhere, so that a build folder stays valid from a checkout at another path.
stamp_names = $(foreach input,$(patsubst $(CURDIR)/%,%,$(patsubst $(BUILD_DIR)/%,%,$(1))),$(if $(filter /%,$(input)),$(notdir $(input)),$(input)))

define run_stage
	@mkdir -p $(STAMPS)
	@hash=$$({ echo "$(1) $(NUM_CORES)$(4) $(call stamp_names,$(2))"; cat $(2); } | sha256sum | cut -c1-32); \
	if [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
		echo "$(1): up to date"; \
	else \
		rm -f $(STAMPS)/$(1); \
		start=$$(date +%s); \
		( $(3) ) || exit 1; \
		echo "$(1): $$(( $$(date +%s) - start )) s"; \
		echo $$hash > $(STAMPS)/$(1); \
	fi
endef

# OpenSTA's write_sdc drops the cell lists of the crossing exceptions, which turns
# them into set_max_delay and hold false paths on every path of a clock. Each stage
# therefore reads the project's constraints in place of the copy the flow writes.
# The copies name the constraints from the checkout that runs the stage, so that a
# build folder can be used from a checkout at another path.
SDC_NAME = $$::env(PROJECT_DIR)/$(patsubst $(CURDIR)/%,%,$(SDC_FILE))
SDC_SOURCE = printf 'source $(SDC_NAME)\n' | tee $(addprefix $(RESULTS)/,$(1)) > /dev/null
# From the clock tree on, port budgets count from the built tree.
SDC_SOURCE_BUILT = printf 'set ::clock_tree_built 1\nsource $(SDC_NAME)\n' | tee $(addprefix $(RESULTS)/,$(1)) > /dev/null

# SRAM abstract
# Run-time copy with a gate area on every input pin. The kit's LEF has no
# antenna values, so without them the router's repair cannot see the gates
# behind the store pins.
SRAM_LEF = $(BUILD_DIR)/lef/$(SRAM).lef

$(SRAM_LEF): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
	mkdir -p $(dir $@)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

SYNTH_INPUTS = $(VERILOG_FILES) $(SDC_FILE) flow/synth.mk $(SRAM_LIB) $(SRAM_LEF)
FLOORPLAN_INPUTS = $(STAMPS)/synth flow/config.mk flow/floorplan.py flow/cut_table.py \
	flow/scan_replace.tcl flow/pdn.tcl flow/post_pdn.tcl
PLACE_INPUTS = $(STAMPS)/floorplan flow/config.mk flow/pre_global_place.tcl flow/post_global_place.tcl \
	flow/regions.tcl flow/pre_detail_place.tcl
SCAN_INPUTS = $(STAMPS)/place flow/scan_stitch.tcl
CTS_INPUTS = $(STAMPS)/scan flow/backend.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_report.tcl
GRT_INPUTS = $(STAMPS)/cts flow/global_route.tcl flow/pre_global_route.tcl flow/post_global_route.tcl flow/overflow_map.py
ROUTE_INPUTS = $(STAMPS)/grt flow/route.mk flow/pre_detail_route.tcl
FINAL_INPUTS = $(STAMPS)/route flow/stream_fill.py scripts/check_store_drc.py scripts/kit_simulation.py \
	flow/store_edges.py flow/store_edges.tcl

.PHONY: synth floorplan place model ci ci-place place-report place-congestion clean

synth: $(SRAM_LIB) $(SRAM_LEF)
	$(call run_stage,synth,$(SYNTH_INPUTS),\
		$(ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
		$(call SDC_SOURCE,1_synth.sdc) && \
		cp $(RESULTS)/1_2_yosys.v $(BUILD_DIR)/synth.v)

# The cut table of the floorplan (nets across each channel against its tracks,
# and the logic regions' density) still has cuts over their supply, so the
# floorplan stage writes it without stopping, and check-cuts judges it.
FLOORPLAN_ARGS ?= --cut-table-advisory

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),\
		$(OPENROAD) -python -exit flow/floorplan.py $(RESULTS)/1_synth.odb $(BUILD_DIR)/floorplan \
			$(FLOORPLAN_ARGS) && \
		$(ORFS) do-floorplan && \
		$(call SDC_SOURCE,2_1_floorplan.sdc 2_floorplan.sdc) && \
		cp $(RESULTS)/2_floorplan.odb $(BUILD_DIR)/floorplan.odb)

place: floorplan
	$(call run_stage,place,$(PLACE_INPUTS),\
		$(ORFS) do-place && \
		cp $(RESULTS)/3_place.odb $(BUILD_DIR)/placed.odb && \
		cp $(RESULTS)/3_place.sdc $(BUILD_DIR)/placed.sdc)

.PHONY: scan cts grt route final

# The chains are stitched on the placed design, and the tree step of the flow
# reads the result under the name of the placed database.
scan: place
	$(call run_stage,scan,$(SCAN_INPUTS),\
		rm -f $(RESULTS)/3_scan.odb && \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_stitch.tcl RUN_LOG_NAME_STEM=3_6_scan_stitch && \
		test -f $(RESULTS)/3_scan.odb && \
		cp $(RESULTS)/3_scan.odb $(RESULTS)/3_place.odb && \
		cp $(RESULTS)/3_scan.odb $(BUILD_DIR)/scan.odb)

cts: scan
	$(call run_stage,cts,$(CTS_INPUTS),\
		$(ORFS_BACKEND) do-cts && \
		$(call SDC_SOURCE_BUILT,4_cts.sdc) && \
		cp $(RESULTS)/4_cts.odb $(BUILD_DIR)/cts.odb)

# The global route is kept with its overflow, which its congestion report lists.
grt: cts
	$(call run_stage,grt,$(GRT_INPUTS),\
		rm -f $(RESULTS)/5_1_grt.odb $(ORFS_WORK)/reports/sky130hd/vpe/base/overflow_gcells.tsv && \
		$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt && \
		test -f $(RESULTS)/5_1_grt.odb && \
		$(call SDC_SOURCE_BUILT,5_1_grt.sdc) && \
		{ test ! -f $(ORFS_WORK)/reports/sky130hd/vpe/base/congestion.rpt || cp $(ORFS_WORK)/reports/sky130hd/vpe/base/congestion.rpt $(BUILD_DIR)/grt_congestion.rpt; } && \
		python3 flow/overflow_map.py $(ORFS_WORK)/reports/sky130hd/vpe/base/overflow_gcells.tsv \
			$(BUILD_DIR)/floorplan/floorplan.json > $(BUILD_DIR)/grt_overflow.txt && \
		cp $(RESULTS)/5_1_grt.odb $(BUILD_DIR)/grt.odb)

# The detailed route runs alone, on a thread count of its own that its stamp
# records, since the router's passes repeat exactly only at a fixed count.
ROUTE_CORES ?= 14

route: grt
	$(call run_stage,route,$(ROUTE_INPUTS),\
		$(ORFS_ROUTE) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
		cp $(RESULTS)/5_route.odb $(BUILD_DIR)/route.odb, route $(ROUTE_CORES))

# Fill, the GDS, and the repair at the stores' edges. The sign-off command takes
# the kit's stores as black boxes and does not see what the router left within a
# store's outline, so the routed layout is streamed and held to the kit's rules
# over the stores (scripts/check_store_drc.py). Where that check finds markers on
# the cut layers, the nets at them lose their wires and are routed again
# (flow/store_edges.py and store_edges.tcl), and the layout is streamed again.
# Where the router stops in that repair, the layout streamed first stands, and
# check-store-drc counts its markers.
# The layout streamed first stays in build/vpe/route_final.gds; final_route.odb
# is the routed database of final.gds.
EDGES_DIR = $(BUILD_DIR)/store_edges
EDGES_RESULTS = $(ORFS_WORK)/results/sky130hd/vpe/edges
ORFS_EDGES = $(ORFS_ROUTE) FLOW_VARIANT=edges

final: route
	$(call run_stage,final,$(FINAL_INPUTS),\
		rm -rf $(EDGES_DIR) $(EDGES_RESULTS) && mkdir -p $(EDGES_DIR) && \
		$(ORFS_ROUTE) do-finish do-gds && \
		cp $(RESULTS)/6_final.odb $(BUILD_DIR)/route_final.odb && \
		cp $(RESULTS)/6_final.gds $(BUILD_DIR)/route_final.gds && \
		$(OPENROAD) -python -exit flow/stream_fill.py $(BUILD_DIR)/route_final.odb $(BUILD_DIR)/route_final.gds && \
		if python3 scripts/check_store_drc.py --gds $(BUILD_DIR)/route_final.gds --work $(EDGES_DIR)/check \
			--threads $(NUM_CORES); then \
			cp $(RESULTS)/5_route.odb $(BUILD_DIR)/final_route.odb && \
			cp $(BUILD_DIR)/route_final.odb $(BUILD_DIR)/final.odb && \
			cp $(BUILD_DIR)/route_final.gds $(BUILD_DIR)/final.gds; \
		else \
			test -f $(EDGES_DIR)/check/store_drc.json && \
			$(OPENROAD) -python -exit flow/store_edges.py $(RESULTS)/5_route.odb $(EDGES_DIR)/check/store_drc.json \
				$(EDGES_DIR)/nets.txt && \
			if [ ! -s $(EDGES_DIR)/nets.txt ]; then \
				cp $(RESULTS)/5_route.odb $(BUILD_DIR)/final_route.odb && \
				cp $(BUILD_DIR)/route_final.odb $(BUILD_DIR)/final.odb && \
				cp $(BUILD_DIR)/route_final.gds $(BUILD_DIR)/final.gds; \
			else \
			mkdir -p $(EDGES_RESULTS) && \
			cp $(RESULTS)/5_route.odb $(EDGES_RESULTS)/5_4_routed.odb && \
			printf 'set ::clock_tree_built 1\nsource $(SDC_NAME)\n' > $(EDGES_RESULTS)/5_route.sdc && \
			if STORE_EDGE_NETS=$(EDGES_DIR)/nets.txt $(ORFS_EDGES) run RUN_SCRIPT=$(CURDIR)/flow/store_edges.tcl \
				RUN_LOG_NAME_STEM=5_4_store_edges && test -f $(EDGES_RESULTS)/5_route.odb; then \
				$(ORFS_EDGES) do-finish do-gds && \
				cp $(EDGES_RESULTS)/5_route.odb $(BUILD_DIR)/final_route.odb && \
				cp $(EDGES_RESULTS)/6_final.odb $(BUILD_DIR)/final.odb && \
				cp $(EDGES_RESULTS)/6_final.gds $(BUILD_DIR)/final.gds && \
				$(OPENROAD) -python -exit flow/stream_fill.py $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds; \
			else \
				echo "final: the repair at the stores' edges stopped and the layout without it stands" && \
				cp $(RESULTS)/5_route.odb $(BUILD_DIR)/final_route.odb && \
				cp $(BUILD_DIR)/route_final.odb $(BUILD_DIR)/final.odb && \
				cp $(BUILD_DIR)/route_final.gds $(BUILD_DIR)/final.gds; \
			fi; \
			fi; \
		fi)

# post-route repair
# Slew, capacitance and hold are repaired on the routed layout of the final
# stage, timed on the parasitics extracted from its wires (flow/eco_extract.tcl
# and eco.tcl), and the changed nets are routed again. It is not part of make
# signoff: on release 1.3's layout its 76 buffers and 70 resized cells sent 383
# nets through the congested band again, and the router's count rose from
# 14,136 to 19,489 after its two passes.
ECO_INPUTS = $(STAMPS)/final flow/eco_extract.tcl flow/eco.tcl flow/stream_fill.py
ECO_RESULTS = $(ORFS_WORK)/results/sky130hd/vpe/eco
ORFS_ECO = $(ORFS_ROUTE) FLOW_VARIANT=eco

.PHONY: eco
eco: final
	$(call run_stage,eco,$(ECO_INPUTS),\
		rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
		cp $(BUILD_DIR)/final_route.odb $(ECO_RESULTS)/5_4_routed.odb && \
		printf 'set ::clock_tree_built 1\nsource $(SDC_NAME)\n' > $(ECO_RESULTS)/5_route.sdc && \
		$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && \
		$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
		test -f $(ECO_RESULTS)/5_route.odb && \
		$(ORFS_ECO) do-finish do-gds && \
		cp $(ECO_RESULTS)/6_final.odb $(BUILD_DIR)/eco.odb && \
		cp $(ECO_RESULTS)/6_final.gds $(BUILD_DIR)/eco.gds && \
		$(OPENROAD) -python -exit flow/stream_fill.py $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco.gds)

# hand-off views
# Each corner's parasitics and timing model are written in a session of their
# own. With several corners loaded, every model gets the slow corner's clock
# to output, which hides hold misses at the chip level.
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = func shift capture
# HANDOFF_PARASITICS=estimate times a database that has no detailed route from
# its global route. No SPEF is written then, and the models and constraints say
# that they are not for use.
HANDOFF_PARASITICS ?= spef
export HANDOFF_DIR HANDOFF_PARASITICS
# the abstract and timing models kept in the repository, which sign-off
# compares with each rebuild
HANDOFF_KEPT = handoff
HANDOFF_KEPT_VIEWS = vpe.lef $(addprefix vpe_,$(addsuffix .lib,$(HANDOFF_CORNERS)))

.PHONY: handoff handoff-views handoff-insertion handoff-controller handoff-copy

# Every part runs, and the target fails if any of them failed.
handoff: final
	@status=0; \
	for part in handoff-views handoff-insertion handoff-controller; do \
		$(MAKE) --no-print-directory $$part || status=1; \
	done; \
	exit $$status

handoff-views: $(SRAM_LIB)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/constraints
	$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views
	for corner in $(HANDOFF_CORNERS); do \
		if [ "$(HANDOFF_PARASITICS)" != estimate ]; then \
			HANDOFF_CORNER=$$corner $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/handoff_spef.tcl \
				RUN_LOG_NAME_STEM=handoff_spef_$$corner; \
		fi; \
		HANDOFF_CORNER=$$corner $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/handoff_liberty.tcl \
			RUN_LOG_NAME_STEM=handoff_liberty_$$corner; \
	done
	for mode in $(HANDOFF_MODES); do \
		HANDOFF_MODE=$$mode $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl \
			RUN_LOG_NAME_STEM=handoff_sdc_$$mode; \
	done
	cp $(BUILD_DIR)/scan_chains.txt $(HANDOFF_DIR)/
	cp $(BUILD_DIR)/final.gds $(HANDOFF_DIR)/vpe.gds

# Insertion delay and skew of every domain, mode and corner on the hand-off
# layout and its parasitics, as a report to keep with the run in runs/. The
# report is written even where the check fails.
handoff-insertion: $(SRAM_LIB)
	@status=0; \
	python3 scripts/check_insertion.py --odb $(BUILD_DIR)/final.odb --sram-lib $(SRAM_LIB) \
		$(if $(filter estimate,$(HANDOFF_PARASITICS)),,$(foreach corner,$(HANDOFF_CORNERS),--spef $(corner)=$(HANDOFF_DIR)/vpe_$(corner).spef)) \
		--work $(HANDOFF_DIR)/insertion --report $(HANDOFF_DIR)/insertion_delay.rpt || status=1; \
	grep -qx 'check_insertion: \(PASS\|FAIL\)' $(HANDOFF_DIR)/insertion_delay.rpt 2>/dev/null \
		|| { echo "handoff-insertion: no report was written"; exit 1; }; \
	echo "handoff-insertion: $(HANDOFF_DIR)/insertion_delay.rpt"; \
	exit $$status

# zero-delay simulation of both clock controllers as the layout's netlist has them
handoff-controller:
	python3 scripts/check_controller.py --layout-netlist $(HANDOFF_DIR)/vpe.v --work $(HANDOFF_DIR)/controller

# Only views of an extracted layout are kept, each with its generator named in it.
handoff-copy:
	@for corner in $(HANDOFF_CORNERS); do \
		test -f $(HANDOFF_DIR)/vpe_$$corner.spef || { echo "handoff-copy: $(HANDOFF_DIR) holds no SPEF at $$corner"; exit 1; }; \
	done
	@! grep -l 'not for use' $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_KEPT_VIEWS)) \
		|| { echo "handoff-copy: views of a layout that was not extracted"; exit 1; }
	mkdir -p $(HANDOFF_KEPT)
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_KEPT_VIEWS)) $(HANDOFF_KEPT)/

# timing, areas and the layout picture of the placed design
place-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=place_report
	$(OPENROAD) -python -exit flow/layout_image.py $(BUILD_DIR)/placed.odb $(BUILD_DIR)/placed.png 600

# trial global route of the placed design, for the congestion map
place-congestion: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_congestion.tcl RUN_LOG_NAME_STEM=place_congestion

# The CI fails on an unconstrained endpoint, an SDC name that matches nothing, an
# illegal macro or an unconnected supply, then holds the placed design to the floorplan.
ci-place: export SKIP_REPORT_METRICS = 1
ci-place: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	@sed -n '/^sdc read begin/,/^sdc read end/p' $(LOGS)/ci_checks.log | grep 'STA-' \
		&& { echo "CI FAIL: the constraints name objects that do not exist"; exit 1; } || true
	@grep -q '^sdc read end' $(LOGS)/ci_checks.log || { echo "CI FAIL: constraints were not read"; exit 1; }
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/placed.odb \
		$(BUILD_DIR)/floorplan/floorplan.json flow/config.mk

model:
	model/run_models.sh

clean:
	rm -rf $(BUILD_DIR)

# the README's test command
ci:
	scripts/ci.sh

# project checks that the sign-off command does not make
CHECKS_DIR = $(BUILD_DIR)/checks

.PHONY: checks check-reset-x check-controller check-store-reads check-insertion check-scan-shift

check-reset-x: synth
	python3 scripts/check_reset_x.py --netlist $(BUILD_DIR)/synth.v --work $(CHECKS_DIR)/reset_x

check-controller: synth
	python3 scripts/check_controller.py --netlist $(BUILD_DIR)/synth.v --work $(CHECKS_DIR)/controller

# port 1 reads of the stores, watched at the macros during bench runs
check-store-reads:
	python3 scripts/check_store_reads.py --jobs $(NUM_CORES) --work $(CHECKS_DIR)/store_reads

# Insertion delay and skew need a built tree, so this check reads a database of
# the clock-tree stage or later and is not part of the checks below. Extracted
# parasitics are given as CORNER=FILE, or as a folder of CORNER.spef files.
INSERTION_ODB ?= $(BUILD_DIR)/final.odb
INSERTION_SPEF ?=

check-insertion: $(SRAM_LIB)
	python3 scripts/check_insertion.py --odb $(INSERTION_ODB) $(addprefix --spef ,$(INSERTION_SPEF)) \
		--sram-lib $(SRAM_LIB) --work $(CHECKS_DIR)/insertion

# The scan shift simulation reads the routed database, and SCAN_SHIFT_ODB points
# it at another, such as build/vpe/scan.odb before routing. No stitched database
# exists in the flow through placement, so it is not part of the checks below.
SCAN_SHIFT_ODB ?= $(BUILD_DIR)/final.odb

check-scan-shift:
	python3 scripts/check_scan_shift.py --odb $(SCAN_SHIFT_ODB) --work $(CHECKS_DIR)/scan_shift

# every check runs, and the target fails if any of them failed
checks:
	@status=0; \
	for check in check-reset-x check-controller check-store-reads; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# nets across each channel and the logic regions' density, from the cut table
# that the floorplan stage wrote
.PHONY: check-cuts
check-cuts: floorplan
	python3 flow/cut_table.py $(BUILD_DIR)/floorplan/cut_table.json

# The kit's rules over the stores, with their own layout, which the sign-off
# command leaves out (it takes the kit's stores as black boxes). STORE_DRC_GDS
# names another layout.
STORE_DRC_GDS ?= $(BUILD_DIR)/final.gds

.PHONY: check-store-drc
check-store-drc:
	python3 scripts/check_store_drc.py --gds $(STORE_DRC_GDS) --work $(CHECKS_DIR)/store_drc --threads $(NUM_CORES)

# The floorplan and scan targets, with the starting utilization, on the placed design.
check-floorplan: place
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/placed.odb \
		$(BUILD_DIR)/floorplan/floorplan.json flow/config.mk

# Sign-off from a clean checkout: every stage to the GDS, the hand-off views, which
# the sign-off command compares with those kept in handoff/, the sign-off command in
# every mode and corner, then the project's own checks on the same layout, with
# the parasitics that the sign-off run extracted. Every part runs, and the target
# fails if any of them failed.
SIGNOFF_OUT = build/signoff/vpe
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=

.PHONY: signoff check-floorplan
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory handoff-views || status=1; \
	signoff run signoff/vpe.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-scan-shift SCAN_SHIFT_ODB=$(BUILD_DIR)/final.odb || status=1; \
	$(MAKE) --no-print-directory check-insertion INSERTION_ODB=$(BUILD_DIR)/final.odb \
		INSERTION_SPEF=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) --no-print-directory check-store-drc || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-cuts || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
