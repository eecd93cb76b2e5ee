BACKEND_DIR ?= build/flow
BACKEND_THREADS := 6
BACKEND_CPUS ?= 9-14
# the router's stages take twelve threads, since detailed routing is most of the back end's time
ROUTE_THREADS := 12
ROUTE_CPUS ?= 3-14
stage_threads = $(if $(filter route eco_setup eco eco_split,$(1)),$(ROUTE_THREADS),$(BACKEND_THREADS))
stage_cpus = $(if $(filter route eco_setup eco eco_split,$(1)),$(ROUTE_CPUS),$(BACKEND_CPUS))
BACKEND_SETUP := flow/settings.tcl $(FLOW_SDC_FILES) build/grade/key
BACKEND_SIGNOFF := signoff/calella.toml
CHECK_DIR := build/checks
OPENROAD_STAGE = set -o pipefail; BACKEND_DIR=$(BACKEND_DIR) STAGE_THREADS=$(call stage_threads,$(1)) FILL_INPUT=$(FILL_INPUT) \
    CLOCK_ISLANDS=$(CLOCK_ISLANDS) \
    taskset -c $(call stage_cpus,$(1)) openroad -no_init -threads $(call stage_threads,$(1)) -exit

.PHONY: tree cts route eco eco_split eco_vt fill final picture unit-picture signoff script-cases corner-timing backend-force
tree: $(BACKEND_DIR)/tree.odb
cts: $(BACKEND_DIR)/cts.odb
route: $(BACKEND_DIR)/route.odb
eco: $(BACKEND_DIR)/eco.odb
eco_split: $(BACKEND_DIR)/eco_split.odb
eco_vt: $(BACKEND_DIR)/eco_vt.odb
fill: $(BACKEND_DIR)/fill.odb
final: $(BACKEND_DIR)/final.odb

# a trial run in another folder starts from the flow's placed database
ifneq ($(BACKEND_DIR),build/flow)
$(BACKEND_DIR)/place.odb: build/flow/place.odb
	@mkdir -p $(@D)
	cp $< $@
endif

# each stage is keyed by the content of its script, the settings, the constraints, the clock-layer set-up and the
# stage before it, and runs again only when that key changes. a stage that copies its input database keeps the
# input's date, so the database is touched after the stage
define backend_stage
$(BACKEND_DIR)/$(1).key: backend-force $(2)
	@mkdir -p $$(@D)
	@{ sha256sum flow/$(1).tcl $(BACKEND_SETUP) $(3); echo "threads $(call stage_threads,$(1))"; \
	    $(if $(and $(CLOCK_ISLANDS),$(filter route eco_setup eco eco_split,$(1))),echo "clock_islands $(CLOCK_ISLANDS)";) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BACKEND_DIR)/$(1).odb: $(BACKEND_DIR)/$(1).key
	$(call OPENROAD_STAGE,$(1)) flow/$(1).tcl 2>&1 | tee $(BACKEND_DIR)/$(1).log
	touch -c $$@
endef
$(eval $(call backend_stage,tree,$(BACKEND_DIR)/place.odb flow/scan_order.tcl build/grade/done,$(BACKEND_DIR)/place.odb flow/scan_order.tcl))
$(eval $(call backend_stage,cts,$(BACKEND_DIR)/tree.odb,$(BACKEND_DIR)/tree.key))
# with CLOCK_ISLANDS=1 the ECO round's routes hold the clock wires of the island pass (flow/clock_hold.tcl)
CLOCK_HOLD := flow/clock_hold.tcl flow/islands.tcl flow/wire_move.tcl
# with CLOCK_ISLANDS=1 the route stage runs the island sessions too
ISLAND_ROUTE := flow/islands_first.tcl flow/island_places.tcl flow/islands_pass.tcl flow/islands_extract.tcl \
    flow/islands_clock_slew.tcl flow/clock_repair.tcl flow/islands_mend.tcl flow/islands_signals.tcl \
    flow/trial_setup.tcl flow/eco_procs.tcl scripts/clock_layers $(CLOCK_HOLD)
$(eval $(call backend_stage,route,$(BACKEND_DIR)/cts.odb,$(BACKEND_DIR)/cts.key $(if $(CLOCK_ISLANDS),$(ISLAND_ROUTE))))
# the ECO round runs in sessions of one corner each: SS for transition and setup, FF for hold and global routes, then
# FF again for the detailed route
$(eval $(call backend_stage,eco_setup,$(BACKEND_DIR)/route.odb,$(BACKEND_DIR)/route.key flow/eco_load.tcl flow/eco_extract.tcl flow/eco_procs.tcl \
    flow/clock_repair.tcl))
$(eval $(call backend_stage,eco,$(BACKEND_DIR)/eco_setup.odb,$(BACKEND_DIR)/eco_setup.key flow/eco_load.tcl flow/eco_route.tcl flow/eco_procs.tcl $(CLOCK_HOLD)))
# then SS again, on the routed database and its own extraction: nets that no threshold swap brings under the
# transition limit are split and routed among the unchanged wires; then the last setup and transition misses by
# threshold swaps, which need no new wire, and FF for hold with those swaps
$(eval $(call backend_stage,eco_split,$(BACKEND_DIR)/eco.odb,$(BACKEND_DIR)/eco.key flow/eco_vt_load.tcl flow/eco_procs.tcl flow/eco_split_route.tcl $(CLOCK_HOLD)))
$(eval $(call backend_stage,eco_vt,$(BACKEND_DIR)/eco_split.odb,$(BACKEND_DIR)/eco_split.key flow/eco_vt_load.tcl flow/eco_vt_hold.tcl))
# FILL_INPUT=route fills the routed database without the ECO round, for a sign-off pass that cannot wait for it
FILL_INPUT ?= eco_vt
$(eval $(call backend_stage,fill,$(BACKEND_DIR)/$(FILL_INPUT).odb,$(BACKEND_DIR)/$(FILL_INPUT).key))
$(eval $(call backend_stage,final,$(BACKEND_DIR)/fill.odb,$(BACKEND_DIR)/fill.key $(wildcard constraints/*.sdc)))


# trial outside the flow on a routed database (runs/r16.rst): the clock nets above the leaf drivers routed alone in
# islands round their cells, then moved among the other nets' wires; each ends with the clock-layer check
ISLANDS_DB ?= $(BACKEND_DIR)/eco_vt.odb
ISLANDS_DIR ?= build/trials/clock_islands
islands_session = set -o pipefail; ISLANDS_DB=$(ISLANDS_DB) ISLANDS_DIR=$(ISLANDS_DIR) ISLANDS_CLOCK=$(ISLANDS_CLOCK) \
    ISLANDS_CORNERS=$(ISLANDS_CORNERS) ISLANDS_STRAP_CLEAR=$(ISLANDS_STRAP_CLEAR) ISLANDS_CELL_GAP=$(ISLANDS_CELL_GAP) \
    ISLANDS_PADDING=$(ISLANDS_PADDING) ISLANDS_PIN_ISLANDS=$(ISLANDS_PIN_ISLANDS) ISLANDS_PIECES="$(ISLANDS_PIECES)" \
    STAGE_THREADS=$(ROUTE_THREADS) taskset -c $(ROUTE_CPUS) openroad -no_init -threads $(ROUTE_THREADS) -exit flow/$(1).tcl 2>&1 \
    | tee $(ISLANDS_DIR)/$(1).log > /dev/null
.PHONY: clock-islands clock-islands-move clock-islands-first clock-islands-pass clock-islands-signals clock-islands-r19 \
	clock-islands-repair clock-islands-r19-repair clock-islands-clock-repair clock-islands-r19-corners clock-islands-r21 \
	clock-islands-r21-mend clock-islands-r21c clock-islands-r21c-mend clock-islands-r21c-mend2 \
	clock-islands-r21c-mend3
clock-islands:
	@mkdir -p $(ISLANDS_DIR)
	$(call islands_session,clock_islands)
	taskset -c $(BACKEND_CPUS) scripts/clock_layers $(ISLANDS_DIR)/islands.odb $(ISLANDS_DIR)/islands
clock-islands-move:
	$(call islands_session,clock_islands_move)
	taskset -c $(BACKEND_CPUS) scripts/clock_layers $(ISLANDS_DIR)/moved.odb $(ISLANDS_DIR)/moved

# trial on the route stage's global routes (runs/r17.rst): the clock cells moved out of the rows under the M6 strap
# pairs, the clock nets routed first in their islands with the other pins' access points kept free (the pass alone
# again with clock-islands-pass), then the signal nets round them with clock-islands-signals
clock-islands-first clock-islands-pass clock-islands-signals: ISLANDS_DIR = build/trials/islands_first
clock-islands-first: ISLANDS_DB = $(BACKEND_DIR)/global_route.odb
clock-islands-first:
	@mkdir -p $(ISLANDS_DIR)
	$(call islands_session,islands_first)
	cat $(ISLANDS_DIR)/islands_first.txt
	$(MAKE) --no-print-directory clock-islands-pass
clock-islands-pass:
	$(call islands_session,islands_pass)
	cat $(ISLANDS_DIR)/islands_pass.txt
	taskset -c $(BACKEND_CPUS) scripts/clock_layers $(ISLANDS_DIR)/islands.odb $(ISLANDS_DIR)/islands
clock-islands-signals:
	$(call islands_session,islands_signals)
	cat $(ISLANDS_DIR)/islands_signals.txt
	taskset -c $(BACKEND_CPUS) scripts/clock_layers $(ISLANDS_DIR)/routed.odb $(ISLANDS_DIR)/routed

# run r19: the island pass with the gaps inside the M6 strap pairs blocked, in its own folder from r17's moved
# placement, then the signal nets; clock-islands-repair then routes that database once more with every wire regular,
# and clock-islands-r19-repair mends the island wires before the signal nets instead; clock-islands-r19-corners routes
# the signal nets round those mended wires grown by the corner spacing; the clock-layer check after each pass fails
# while pieces are left, so make goes on past it
clock-islands-r19: ISLANDS_DIR = build/trials/islands_r19
clock-islands-r19:
	@mkdir -p $(ISLANDS_DIR)
	cp build/trials/islands_first/placed.odb $(ISLANDS_DIR)/placed.odb
	$(MAKE) -k --no-print-directory clock-islands-pass clock-islands-signals ISLANDS_DIR=$(ISLANDS_DIR)
clock-islands-repair:
	$(call islands_session,islands_repair)
	cat $(ISLANDS_DIR)/islands_repair.txt
	taskset -c $(BACKEND_CPUS) scripts/clock_layers $(ISLANDS_DIR)/repaired.odb $(ISLANDS_DIR)/repaired
clock-islands-r19-repair: ISLANDS_DIR = build/trials/islands_r19_repair
clock-islands-r19-repair:
	@mkdir -p $(ISLANDS_DIR)
	cp build/trials/islands_r19/islands.odb $(ISLANDS_DIR)/islands.odb
	$(MAKE) -k --no-print-directory clock-islands-clock-repair clock-islands-signals ISLANDS_DIR=$(ISLANDS_DIR) \
	    ISLANDS_CLOCK=islands_repaired
clock-islands-r19-corners: ISLANDS_DIR = build/trials/islands_r19_corners
clock-islands-r19-corners:
	@mkdir -p $(ISLANDS_DIR)
	cp build/trials/islands_r19_repair/islands_repaired.odb $(ISLANDS_DIR)/islands_repaired.odb
	$(MAKE) --no-print-directory clock-islands-signals ISLANDS_DIR=$(ISLANDS_DIR) ISLANDS_CLOCK=islands_repaired \
	    ISLANDS_CORNERS=1
clock-islands-clock-repair:
	$(call islands_session,islands_clock_repair)
	cat $(ISLANDS_DIR)/islands_clock_repair.txt
	taskset -c $(BACKEND_CPUS) scripts/clock_layers $(ISLANDS_DIR)/islands_repaired.odb $(ISLANDS_DIR)/islands_repaired

# run r21: the clock cells moved on the route stage's global routes with 0.15 um kept from each M6 strap pair, 0.64 um
# between any two of them (two islands and the moat) and two sites either side free of other cells, then the island
# pass
clock-islands-r21: ISLANDS_DIR = build/trials/islands_r21
clock-islands-r21: ISLANDS_DB = $(BACKEND_DIR)/global_route.odb
clock-islands-r21: ISLANDS_STRAP_CLEAR = 0.15
clock-islands-r21: ISLANDS_CELL_GAP = 0.64
clock-islands-r21: ISLANDS_PADDING = 2
clock-islands-r21: ISLANDS_PIN_ISLANDS = 1
clock-islands-r21:
	@mkdir -p $(ISLANDS_DIR)
	$(call islands_session,islands_first)
	cat $(ISLANDS_DIR)/islands_first.txt
	$(MAKE) -k --no-print-directory clock-islands-pass ISLANDS_DIR=$(ISLANDS_DIR) ISLANDS_PIN_ISLANDS=$(ISLANDS_PIN_ISLANDS)

# layout picture of the final database
picture: $(BACKEND_DIR)/final.png
$(BACKEND_DIR)/final.png: $(BACKEND_DIR)/final.odb
	klayout -zz -r flow/layout_image.py -rd def_file=$(BACKEND_DIR)/final.def -rd image_file=$@ \
	    -rd width=1500 -rd height=1010 -rd lef_files="$(FLOW_LEFS)"

# placement by unit, with macros, pins and the clock trunk and H-tree, of a stage's database as it stands:
# make unit-picture STAGE=cts
unit-picture:
	@test -f $(BACKEND_DIR)/$(STAGE).odb || { echo "unit-picture: no $(BACKEND_DIR)/$(STAGE).odb"; exit 1; }
	taskset -c $(BACKEND_CPUS) openroad -python -no_init flow/unit_picture.py $(BACKEND_DIR)/$(STAGE).odb \
	    $(BACKEND_DIR)/$(STAGE)_units.png

# sign-off: the command, then the project's own checks; every one runs, and any failure fails the target
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, to be committed
signoff: final views
	@status=0; \
	signoff run $(BACKEND_SIGNOFF) -j $(BACKEND_THREADS) $(SIGNOFF_ARGS) || status=1; \
	taskset -c $(BACKEND_CPUS) scripts/clock_slew $(BACKEND_DIR)/final.odb $(CHECK_DIR)/clock_slew || status=1; \
	taskset -c $(BACKEND_CPUS) scripts/clock_layers $(BACKEND_DIR)/final.odb $(CHECK_DIR) || status=1; \
	taskset -c $(BACKEND_CPUS) scripts/slvt_share $(BACKEND_DIR)/final.odb || status=1; \
	taskset -c $(BACKEND_CPUS) scripts/scan_flush $(BACKEND_DIR)/final.odb $(CHECK_DIR)/scan_flush || status=1; \
	taskset -c $(BACKEND_CPUS) scripts/check_floorplan $(BACKEND_DIR)/final.odb $(CHECK_DIR)/check_floorplan || status=1; \
	scripts/xcheck || status=1; \
	exit $$status

# bad inputs: each case under tests/cases/CHECK/ turns the final database into one that CHECK must fail, with the
# words on the case's "fails with" line; CASE_CHECKS and CASE_DB narrow the run to some checks and another database,
# and the views check has cases of its own (views-check-cases)
CASE_DB ?= $(BACKEND_DIR)/final.odb
CASE_CHECKS ?= *
script-cases: $(CASE_DB)
	@mkdir -p $(CHECK_DIR)/cases; \
	status=0; \
	for case in $(filter-out tests/cases/views_check/%,$(wildcard $(foreach check,$(CASE_CHECKS),tests/cases/$(check)/*.tcl))); do \
	    check=$$(basename $$(dirname $$case)); \
	    name=$$check-$$(basename $$case .tcl); \
	    expected=$$(sed -n 's/^# fails with: //p' $$case); \
	    output=$(CHECK_DIR)/cases/$$name; \
	    if ! CASE_DB=$(CASE_DB) CASE_OUT=$$output.odb taskset -c $(BACKEND_CPUS) openroad -no_init -exit $$case \
	            > $$output.log 2>&1; then \
	        echo "$$name: the case could not be built, see $$output.log"; status=1; continue; \
	    fi; \
	    taskset -c $(BACKEND_CPUS) scripts/$$check $$output.odb $$output > $$output.out 2>&1; \
	    verdict=$$(grep "^$$check: " $$output.out | tail -1); \
	    if [[ "$$verdict" == "$$check: FAIL"*"$$expected"* ]]; then \
	        echo "$$name: caught, $$verdict"; \
	    else \
	        echo "$$name: not caught, $${verdict:-no verdict}"; status=1; \
	    fi; \
	done; \
	exit $$status

# setup and hold of a stage's database with one corner loaded at a time: make corner-timing STAGE=cts
STAGE ?= cts
corner-timing: $(BACKEND_DIR)/$(STAGE).odb
	@for corner in SS FF; do \
	    CORNER=$$corner STAGE_DB=$(BACKEND_DIR)/$(STAGE).odb taskset -c $(BACKEND_CPUS) openroad -no_init -threads 1 \
	        -exit flow/corner_timing.tcl > $(BACKEND_DIR)/$(STAGE)_$$corner.log 2>&1 || exit 1; \
	    grep -q "^corner_timing end" $(BACKEND_DIR)/$(STAGE)_$$corner.log || { echo "no result in $(BACKEND_DIR)/$(STAGE)_$$corner.log"; exit 1; }; \
	    grep "^corner_timing\|^ports\|^class" $(BACKEND_DIR)/$(STAGE)_$$corner.log; \
	done

# the mending pass (flow/islands_mend.tcl) on a copy of an island database, then the clock-layer check
define islands_mend_from
	@mkdir -p $(ISLANDS_DIR)
	cp $(1) $(ISLANDS_DIR)/islands.odb
	$(call islands_session,islands_mend)
	cat $(ISLANDS_DIR)/islands_mend.txt
	taskset -c $(BACKEND_CPUS) scripts/clock_layers $(ISLANDS_DIR)/islands_mended.odb $(ISLANDS_DIR)/islands_mended
endef

# run r21, second step: the island wires of clock-islands-r21 mended with every routing piece that the check found
# blocked on its layer and the M5 strap pairs' gaps blocked, in its own folder
clock-islands-r21-mend: ISLANDS_DIR = build/trials/islands_r21_mend
clock-islands-r21-mend: ISLANDS_PIECES = build/trials/islands_r21/islands/clock_layers.txt
clock-islands-r21-mend: ISLANDS_PIN_ISLANDS = 1
clock-islands-r21-mend:
	$(call islands_mend_from,build/trials/islands_r21/islands.odb)

# run r21, third form: the committed move of clock-islands-r21, the island pass over whole islands on M2 to M5 as in
# r21's first form, then (clock-islands-r21c-mend alone) the jogs of that pass blocked and mended and the signal nets
# routed round the mended wires with their boxes grown in full by the corner spacing
clock-islands-r21c clock-islands-r21c-mend: ISLANDS_DIR = build/trials/islands_r21c
clock-islands-r21c-mend: ISLANDS_PIECES = build/trials/islands_r21c/islands/clock_layers.txt
clock-islands-r21c:
	@mkdir -p $(ISLANDS_DIR)
	cp build/trials/islands_r21/placed.odb $(ISLANDS_DIR)/placed.odb
	-$(MAKE) --no-print-directory clock-islands-pass ISLANDS_DIR=$(ISLANDS_DIR)
	$(MAKE) --no-print-directory clock-islands-r21c-mend
clock-islands-r21c-mend:
	$(call islands_session,islands_mend)
	cat $(ISLANDS_DIR)/islands_mend.txt
	-taskset -c $(BACKEND_CPUS) scripts/clock_layers $(ISLANDS_DIR)/islands_mended.odb $(ISLANDS_DIR)/islands_mended
	$(MAKE) --no-print-directory clock-islands-signals ISLANDS_DIR=$(ISLANDS_DIR) ISLANDS_CLOCK=islands_mended \
	    ISLANDS_CORNERS=1
# a second mending round on the mended wires of clock-islands-r21c-mend, with their remaining jogs blocked
clock-islands-r21c-mend2: ISLANDS_DIR = build/trials/islands_r21c2
clock-islands-r21c-mend2: ISLANDS_PIECES = build/trials/islands_r21c/islands_mended/clock_layers.txt
clock-islands-r21c-mend2:
	$(call islands_mend_from,build/trials/islands_r21c/islands_mended.odb)
# a third round on the wires of the second
clock-islands-r21c-mend3: ISLANDS_DIR = build/trials/islands_r21c3
clock-islands-r21c-mend3: ISLANDS_PIECES = build/trials/islands_r21c2/islands_mended/clock_layers.txt
clock-islands-r21c-mend3:
	$(call islands_mend_from,build/trials/islands_r21c2/islands_mended.odb)
