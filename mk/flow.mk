FLOW_DIR := build/flow
FLOW_THREADS := 8
FLOW_CPUS ?= 0-$(shell echo $$(($(FLOW_THREADS) - 1)))
FLOW_SETUP := flow/settings.tcl flow/load.tcl build/grade/key
# the RTL files that design.json names, by name and content, so that a change to its testbench part keeps the stages
FLOW_RTL = $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if f.startswith('rtl/')))")
FLOW_LEFS := asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram7_128x64.lef fakeram7_64x28.lef fakeregfile_64x64.lef fakeregfile_128x64.lef
OPENROAD_FLOW = set -o pipefail; taskset -c $(FLOW_CPUS) openroad -no_init -threads $(FLOW_THREADS) -exit

.PHONY: synth floorplan pdn gplace place flow-force
synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
gplace: $(FLOW_DIR)/gplace.odb
place: $(FLOW_DIR)/place.odb

# a stage runs again only when the content of its inputs changes: each key holds their hashes, and is rewritten
# only when one differs
define flow_key
$(FLOW_DIR)/$(1).key: flow-force $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call flow_key,synth,flow/synth.tcl flow/settings.tcl build/grade/key $(FLOW_RTL)))
$(eval $(call flow_key,floorplan,flow/floorplan.tcl $(FLOW_SETUP) $(FLOW_DIR)/synth.key))
$(eval $(call flow_key,pdn,flow/pdn.tcl $(FLOW_SETUP) $(FLOW_DIR)/floorplan.key))
$(eval $(call flow_key,gplace,flow/gplace.tcl flow/scan_swap.tcl flow/scan_stitch.tcl $(FLOW_SDC_FILES) \
	$(FLOW_SETUP) $(FLOW_DIR)/pdn.key))
$(eval $(call flow_key,place,flow/place.tcl flow/layout_image.py $(FLOW_SDC_FILES) $(FLOW_SETUP) $(FLOW_DIR)/gplace.key))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.key build/grade/done
	set -o pipefail; taskset -c $(FLOW_CPUS) yosys -c flow/synth.tcl 2>&1 | tee $(FLOW_DIR)/synth.log > /dev/null

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.key $(FLOW_DIR)/synth.v
	$(OPENROAD_FLOW) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/floorplan.log > /dev/null

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.key $(FLOW_DIR)/floorplan.odb
	$(OPENROAD_FLOW) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/pdn.log > /dev/null

# the old database goes first, so that the checks after this stage never read it when the stage fails
$(FLOW_DIR)/gplace.odb: $(FLOW_DIR)/gplace.key $(FLOW_DIR)/pdn.odb
	rm -f $@
	$(OPENROAD_FLOW) flow/gplace.tcl 2>&1 | tee $(FLOW_DIR)/gplace.log > /dev/null

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.key $(FLOW_DIR)/gplace.odb
	$(OPENROAD_FLOW) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/place.log > /dev/null
	klayout -zz -r flow/layout_image.py -rd def_file=$(FLOW_DIR)/place.def -rd image_file=$(FLOW_DIR)/place.png \
	    -rd width=1500 -rd height=1010 -rd lef_files="$(FLOW_LEFS)"

# the floorplan check on the placed design, and on each bad case, which it must fail
.PHONY: check-floorplan check-floorplan-cases
check-floorplan: $(FLOW_DIR)/place.odb
	scripts/check_floorplan $(FLOW_DIR)/place.odb $(FLOW_DIR)/check_floorplan

check-floorplan-cases: $(FLOW_DIR)/place.odb
	@mkdir -p $(FLOW_DIR)/cases; \
	status=0; \
	for case in tests/cases/check_floorplan/*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    expected=$$(sed -n 's/^# fails with: //p' $$case); \
	    output=$(FLOW_DIR)/cases/$$name; \
	    CASE_DB=$(FLOW_DIR)/place.odb CASE_OUT=$$output.odb openroad -no_init -exit $$case > $$output.log 2>&1 \
	        || { echo "$$name: the case could not be built, see $$output.log"; status=1; continue; }; \
	    scripts/check_floorplan $$output.odb $$output > $$output.out 2>&1; \
	    verdict=$$(grep "^check_floorplan: " $$output.out | tail -1); \
	    if [[ "$$verdict" == "check_floorplan: FAIL"*"$$expected"* ]]; then \
	        echo "$$name: caught, $$verdict"; \
	    else \
	        echo "$$name: not caught, $${verdict:-no verdict}"; status=1; \
	    fi; \
	done; \
	exit $$status
