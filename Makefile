# skip_engine implementation flow
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# Results repeat only at a fixed thread count, so every run uses the same one.
THREADS ?= 8
BUILD ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
SIGNOFF_CONFIG ?= signoff/skip_engine.toml
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# The platform sets its own list of cells to avoid, so the whole list is given here.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

export FLOW_HOME BUILD DONT_USE_CELLS

# build/ is a link into /var/cache, whose target a fresh machine lacks.
$(shell mkdir -p "$$(readlink -m build)")

.PHONY: all synth floorplan place check early ci cases bench bench-mutants clean FORCE
all: place

# Stage stamps
# A stamp holds the hashes of a stage's inputs and settings, and is rewritten only when
# they change, so that make redoes a stage on content and not on file dates.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# OpenROAD runs with address-space randomization off. Some of its steps keep objects in
# hash tables keyed by address (the mirroring after detailed placement does), so with
# randomization on, ties there fall differently from run to run: in the release run at
# commit adec6f0 the clock tree stage mirrored 18,075 cells where run R7 and a repeat of
# the stage on the same input mirrored 18,076, and every later stage differed. setarch -R
# gives every run the same addresses, as far as the environment and the threads allow
# (see the stage environment and the one-thread stages below).
# Where the kernel refuses it, make warns and runs OpenROAD as it is.
NO_ASLR := $(shell setarch -R true 2>/dev/null && echo setarch -R)
ifeq ($(NO_ASLR),)
$(warning setarch -R is refused here: OpenROAD runs with address randomization, and results may not repeat)
endif
OPENROAD = $(NO_ASLR) openroad -exit -no_init -threads $(THREADS)

# Stage environment
# Stages run from a scratch folder with copies of the scripts and constraints, with a fixed
# list of variables. OpenROAD's heap layout, and so the ties above, follows the length of
# the working folder's path, of the scripts' paths (links are resolved) and of every
# variable; the scratch path has the same length for every checkout.
STAGE_HOME := /tmp/skip_engine_$(shell printf %s '$(CURDIR)' | sha256sum | cut -c1-16)
STAGE_ENV = env -i -C $(STAGE_HOME) PATH=/usr/local/bin:/usr/bin:/bin FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" PYTHON_EXE=$(PYTHON_EXE) \
	$(if $(DETAILED_ROUTE_END_ITERATION),DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION))

define run_stage
	@mkdir -p $(BUILD)/logs
	@rm -rf $(STAGE_HOME) && mkdir -p $(STAGE_HOME) && cp -r flow constraints $(STAGE_HOME)/ && ln -s $(CURDIR)/build $(STAGE_HOME)/build
	@echo "$(1): log in $(BUILD)/logs/$(1).log"
	@start=$$SECONDS; \
	if ! $(STAGE_ENV) $(OPENROAD) flow/$(2).tcl > $(BUILD)/logs/$(1).log 2>&1; then \
	  tail -20 $(BUILD)/logs/$(1).log; exit 1; \
	fi; \
	echo "$(1): done in $$((SECONDS - start)) s"
endef

FLOW_TCL = flow/libraries.tcl flow/wire_rc.tcl constraints/func.sdc

# Synthesis
ORFS_WORK = $(abspath $(BUILD)/orfs)
ORFS_NETLIST = $(ORFS_WORK)/results/asap7/skip_engine/base/1_2_yosys.v
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base \
	PROJECT_DIR=$(CURDIR) RTL_FILES="$(abspath $(RTL_FILES))" NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

$(BUILD)/stamps/synth: $(RTL_FILES) flow/config.mk constraints/func.sdc FORCE
	$(if $(RTL_FILES),,$(error design.json names no RTL files))
	$(call write_stamp,$(DONT_USE_CELLS))

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/logs
	@echo "1_synth: log in $(BUILD)/logs/1_synth.log"
	@rm -rf $(ORFS_WORK)
	@start=$$SECONDS; \
	if ! $(ORFS) $(ORFS_NETLIST) > $(BUILD)/logs/1_synth.log 2>&1; then \
	  tail -20 $(BUILD)/logs/1_synth.log; exit 1; \
	fi; \
	echo "1_synth: done in $$((SECONDS - start)) s"
	cp $(ORFS_NETLIST) $@
	@sed -n '/Printing statistics/,$$p' $(ORFS_WORK)/reports/asap7/skip_engine/base/synth_stat.txt | grep -E "cells$$|Chip area"

# Floorplan and power grid
$(BUILD)/stamps/floorplan: $(BUILD)/1_synth.v flow/floorplan.tcl flow/corridor.tcl $(FLOW_TCL) FORCE
	$(call write_stamp,$(DONT_USE_CELLS))

$(BUILD)/2_1_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call run_stage,2_1_floorplan,floorplan)
	@grep -E "^(Die|Cells|Utilization|Context|Corridor)" $(BUILD)/logs/2_1_floorplan.log

$(BUILD)/stamps/power_grid: $(BUILD)/2_1_floorplan.odb flow/power_grid.tcl flow/corridor.tcl $(FLOW_TCL) FORCE
	$(call write_stamp)

$(BUILD)/2_2_power_grid.odb: $(BUILD)/stamps/power_grid
	$(call run_stage,2_2_power_grid,power_grid)
	@grep -E "^(Grid|Corridor obstruction)" $(BUILD)/logs/2_2_power_grid.log

# Scan flops, placement and scan chains
$(BUILD)/stamps/scan: $(BUILD)/2_2_power_grid.odb flow/scan_replace.tcl $(FLOW_TCL) FORCE
	$(call write_stamp)

$(BUILD)/2_3_scan.odb: $(BUILD)/stamps/scan
	$(call run_stage,2_3_scan,scan_replace)

$(BUILD)/stamps/global_place: $(BUILD)/2_3_scan.odb flow/global_place.tcl $(FLOW_TCL) FORCE
	$(call write_stamp,$(DONT_USE_CELLS))

$(BUILD)/3_1_global_place.odb: $(BUILD)/stamps/global_place
	$(call run_stage,3_1_global_place,global_place)

$(BUILD)/stamps/scan_stitch: $(BUILD)/3_1_global_place.odb flow/scan_stitch.tcl $(FLOW_TCL) FORCE
	$(call write_stamp)

$(BUILD)/3_2_scan_chains.odb: $(BUILD)/stamps/scan_stitch
	$(call run_stage,3_2_scan_chains,scan_stitch)

$(BUILD)/stamps/detail_place: $(BUILD)/3_2_scan_chains.odb flow/detail_place.tcl $(FLOW_TCL) FORCE
	$(call write_stamp,$(DONT_USE_CELLS) on one thread)

# The stages that mirror cells run on one thread whatever THREADS is. On more, the nets
# that a stage makes late get addresses that vary from run to run, and the mirroring
# breaks its ties by address, so one cell in 18,000 came out mirrored in some runs and
# not in others, even in one checkout.
$(BUILD)/3_3_place.odb $(BUILD)/4_1_clock_tree.odb $(BUILD)/4_2_clock_repair.odb: private override THREADS = 1

$(BUILD)/3_3_place.odb: $(BUILD)/stamps/detail_place
	$(call run_stage,3_3_place,detail_place)
	@grep -E "^(Design area|worst slack|tns)" $(BUILD)/logs/3_3_place.log

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_2_power_grid.odb
place: $(BUILD)/3_3_place.odb

# Checks
check: $(BUILD)/3_3_place.odb
	openroad -python -exit scripts/check_floorplan.py $(BUILD)/2_3_scan.odb $(BUILD)/3_3_place.odb

early: $(BUILD)/3_3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_3_place.odb

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

bench-mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/ci_function

cases:
	python3 model/gen_cases.py

ci: bench-mutants place early check

clean:
	rm -rf $(BUILD)

# Clock tree, routing and the final layout
# These stages time both corners, so they read their own library list.
ROUTE_TCL = flow/corners.tcl flow/reports.tcl flow/clock_balance.tcl flow/hold_repair.tcl flow/wire_rc.tcl \
	constraints/func.sdc

$(BUILD)/stamps/clock_tree: $(BUILD)/3_3_place.odb flow/clock_tree.tcl flow/scan_restitch.tcl $(ROUTE_TCL) FORCE
	$(call write_stamp,$(DONT_USE_CELLS) on one thread)

$(BUILD)/4_1_clock_tree.odb: $(BUILD)/stamps/clock_tree
	$(call run_stage,4_1_clock_tree,clock_tree)
	@grep -E "^(Clock clk|Memory clock|Port registers|Leaf changes|Design area)" $(BUILD)/logs/4_1_clock_tree.log

$(BUILD)/stamps/clock_repair: $(BUILD)/4_1_clock_tree.odb flow/clock_repair.tcl $(ROUTE_TCL) FORCE
	$(call write_stamp,$(DONT_USE_CELLS) on one thread)

$(BUILD)/4_2_clock_repair.odb: $(BUILD)/stamps/clock_repair
	$(call run_stage,4_2_clock_repair,clock_repair)
	@grep -E "^(Clock clk|Port registers|Design area|worst slack|tns)" $(BUILD)/logs/4_2_clock_repair.log

$(BUILD)/stamps/global_route: $(BUILD)/4_2_clock_repair.odb flow/global_route.tcl $(ROUTE_TCL) FORCE
	$(call write_stamp,$(DONT_USE_CELLS))

$(BUILD)/5_1_global_route.odb: $(BUILD)/stamps/global_route
	$(call run_stage,5_1_global_route,global_route)
	@grep -E "^(Clock clk|Memory clock|Design area|worst slack|tns|Total )" $(BUILD)/logs/5_1_global_route.log

$(BUILD)/stamps/detail_route: $(BUILD)/5_1_global_route.odb flow/detail_route.tcl FORCE
	$(call write_stamp)

$(BUILD)/5_2_detail_route.odb: $(BUILD)/stamps/detail_route
	$(call run_stage,5_2_detail_route,detail_route)
	@grep -E "^(Router violations|Antenna|Design area)" $(BUILD)/logs/5_2_detail_route.log

$(BUILD)/stamps/eco: $(BUILD)/5_2_detail_route.odb flow/extract.tcl flow/eco.tcl flow/flavour_swap.tcl $(ROUTE_TCL) FORCE
	$(call write_stamp,$(DONT_USE_CELLS))

$(BUILD)/5_3_eco.odb: $(BUILD)/stamps/eco
	@mkdir -p $(BUILD)/logs
	@if ! DB=$(BUILD)/5_2_detail_route.odb SPEF=$(BUILD)/5_2_detail_route.spef \
	  $(OPENROAD) flow/extract.tcl > $(BUILD)/logs/5_3_extract.log 2>&1; then \
	  tail -20 $(BUILD)/logs/5_3_extract.log; exit 1; \
	fi
	$(call run_stage,5_3_eco,eco)
	@grep -E "^(setup|After|Nothing|Left after|Nets with|Neighbours|ECO router|Every signal|Router violations|Design area)" $(BUILD)/logs/5_3_eco.log

$(BUILD)/stamps/eco_second: $(BUILD)/5_3_eco.odb flow/extract.tcl flow/eco.tcl flow/eco_second.tcl flow/flavour_swap.tcl $(ROUTE_TCL) FORCE
	$(call write_stamp,$(DONT_USE_CELLS))

$(BUILD)/5_4_eco.odb: $(BUILD)/stamps/eco_second
	@mkdir -p $(BUILD)/logs
	@if ! DB=$(BUILD)/5_3_eco.odb SPEF=$(BUILD)/5_3_eco.spef \
	  $(OPENROAD) flow/extract.tcl > $(BUILD)/logs/5_4_extract.log 2>&1; then \
	  tail -20 $(BUILD)/logs/5_4_extract.log; exit 1; \
	fi
	$(call run_stage,5_4_eco,eco_second)
	@grep -E "^(setup|After|Nothing|Left after|Nets with|Neighbours|ECO router|Every signal|Router violations|Design area)" $(BUILD)/logs/5_4_eco.log

$(BUILD)/stamps/vt_swap: $(BUILD)/5_4_eco.odb flow/extract.tcl flow/vt_swap.tcl flow/flavour_swap.tcl $(ROUTE_TCL) FORCE
	$(call write_stamp,$(DONT_USE_CELLS))

$(BUILD)/5_5_vt_swap.odb: $(BUILD)/stamps/vt_swap
	@mkdir -p $(BUILD)/logs
	@if ! DB=$(BUILD)/5_4_eco.odb SPEF=$(BUILD)/5_4_eco.spef \
	  $(OPENROAD) flow/extract.tcl > $(BUILD)/logs/5_5_extract.log 2>&1; then \
	  tail -20 $(BUILD)/logs/5_5_extract.log; exit 1; \
	fi
	$(call run_stage,5_5_vt_swap,vt_swap)
	@grep -E "^(Before the swaps|After|Nothing to swap|Design area)" $(BUILD)/logs/5_5_vt_swap.log

$(BUILD)/stamps/finish: $(BUILD)/5_5_vt_swap.odb flow/finish.tcl FORCE
	$(call write_stamp)

$(BUILD)/final.odb: $(BUILD)/stamps/finish
	$(call run_stage,6_final,finish)
	@grep -E "^(Cells|Design area|GDS)" $(BUILD)/logs/6_final.log

$(BUILD)/final.gds $(BUILD)/final.v: $(BUILD)/final.odb

.PHONY: clock_tree global_route route eco vt_swap final
clock_tree: $(BUILD)/4_2_clock_repair.odb
global_route: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/5_2_detail_route.odb
eco: $(BUILD)/5_4_eco.odb
vt_swap: $(BUILD)/5_5_vt_swap.odb
final: $(BUILD)/final.odb

# Hand-off views: LEF, Liberty at each corner (one session each), netlist, SPEF, SDC, GDS
VIEWS = $(BUILD)/views

$(BUILD)/stamps/views: $(BUILD)/final.odb flow/views.tcl flow/corridor.tcl constraints/func.sdc FORCE
	$(call write_stamp)

$(VIEWS)/skip_engine_typical.lib: $(BUILD)/stamps/views
	@mkdir -p $(BUILD)/logs
	@for corner in slow typical fast; do \
	  echo "views $$corner: log in $(BUILD)/logs/7_views_$$corner.log"; \
	  if ! CORNER=$$corner $(OPENROAD) flow/views.tcl > $(BUILD)/logs/7_views_$$corner.log 2>&1; then \
	    tail -20 $(BUILD)/logs/7_views_$$corner.log; exit 1; \
	  fi; \
	done
	cp $(BUILD)/final.gds $(VIEWS)/skip_engine.gds
	@if ! openroad -python -no_init -threads $(THREADS) -exit scripts/check_abstract.py $(BUILD)/final.odb $(VIEWS)/skip_engine.lef \
	  > $(BUILD)/logs/7_views_abstract.log 2>&1; then \
	  tail -30 $(BUILD)/logs/7_views_abstract.log; exit 1; \
	fi
	@grep -E "^(Keep-out|Abstract check)" $(BUILD)/logs/7_views_abstract.log

.PHONY: views views-commit integration
views: $(VIEWS)/skip_engine_typical.lib

# The views that sign-off holds to the committed copies ([[rebuilt]])
COMMITTED_VIEWS = skip_engine.lef skip_engine_slow.lib skip_engine_typical.lib skip_engine_fast.lib
views-commit: $(VIEWS)/skip_engine_typical.lib
	@mkdir -p views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/

# Four copies at a stand-in top level, from the committed abstract, with the monitor
# stand-ins wired from the die edge through the corridor. A clock tree from a clk port and
# port registers on u_engine_0 follow, routed and extracted for flat timing, with the
# registers' clock trimmed on the extracted wires. Outside CI.
ABSTRACT ?= views/skip_engine.lef
integration: $(ABSTRACT)
	@mkdir -p $(BUILD)/integration
	@echo "integration: log in $(BUILD)/integration/integration.log"
	@start=$$SECONDS; \
	if ! ABSTRACT=$(ABSTRACT) $(OPENROAD) scripts/integration.tcl > $(BUILD)/integration/integration.log 2>&1; then \
	  tail -30 $(BUILD)/integration/integration.log; exit 1; \
	fi; \
	echo "integration: done in $$((SECONDS - start)) s"
	@grep -E "^(Copy|Monitor|Grid|Pins|#macroNoAp|Integration)" $(BUILD)/integration/integration.log
	@for step in clock clock_trim; do \
	  echo "integration $$step: log in $(BUILD)/integration/integration_$$step.log"; \
	  start=$$SECONDS; \
	  if ! $(OPENROAD) scripts/integration_$$step.tcl > $(BUILD)/integration/integration_$$step.log 2>&1; then \
	    grep -E "^FAIL" $(BUILD)/integration/integration_$$step.log; \
	    tail -30 $(BUILD)/integration/integration_$$step.log; exit 1; \
	  fi; \
	  echo "integration $$step: done in $$((SECONDS - start)) s"; \
	  grep -E "^(Port registers|Clock (balance|top|trim|at)|Trim|Integration clock)" $(BUILD)/integration/integration_$$step.log; \
	done

# Flat timing of the copies in the trial top against the block alone, one sta session a
# corner, on the top that make integration leaves and the final layout's netlist and SPEF
# (from LAYOUT, the build folder unless named), with the port paths also timed on the
# committed views (or those in FLAT_VIEWS). SKIP_SPEF=u_engine_N leaves that copy's SPEF out,
# which must fail.
LAYOUT ?= $(BUILD)
FLAT_CORNERS ?= slow fast
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(BUILD)/flat
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  echo "flat timing $$corner: log in $(BUILD)/flat/flat_timing_$$corner.log"; \
	  start=$$SECONDS; \
	  if ! CORNER=$$corner THREADS=$(THREADS) LAYOUT=$(LAYOUT) FLAT_VIEWS=$(FLAT_VIEWS) SKIP_SPEF=$(SKIP_SPEF) sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	    > $(BUILD)/flat/flat_timing_$$corner.log 2>&1; then \
	    status=1; \
	  fi; \
	  echo "flat timing $$corner: done in $$((SECONDS - start)) s"; \
	  grep -E "^(FAIL|Clock|Balance|Endpoints|Worst|Ports|Run time|Flat timing)" $(BUILD)/flat/flat_timing_$$corner.log || true; \
	done; \
	exit $$status

# Sign-off of the finished layout, then the project's own checks. Outside CI; RECORD=1
# writes the run's figures to runs/signoff.csv.
.PHONY: signoff own-checks
signoff: $(BUILD)/final.odb $(VIEWS)/skip_engine_typical.lib
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(if $(RECORD),--record) || status=1; \
	THREADS=$(THREADS) scripts/own_checks.sh $(BUILD) || status=1; \
	exit $$status

own-checks: $(BUILD)/final.odb
	THREADS=$(THREADS) scripts/own_checks.sh $(BUILD)
