SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := vma
BUILD ?= build/$(DESIGN)
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
THREADS := 8
OPENROAD := openroad -threads $(THREADS) -no_init -exit
YOSYS := yosys
UTIL_MAX ?= 0.60

SETUP := flow/vma/setup.tcl
LIB := flow/lib.tcl
SDC := constraints/vma_func.sdc constraints/vma_shift.sdc

KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACRO := sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS := $(BUILD)/views/$(MACRO).lef $(BUILD)/views/$(MACRO)_TT_1p8V_25C.lib

export BUILD_DIR := $(BUILD)
export FLOW_DIR := flow
export RTL_FILES := $(RTL)

.PHONY: all synth floorplan pdn place check-floorplan check-reserve model bench function early ci clean FORCE

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb

# content stamps: a stage reruns when the text of one of its inputs changes, and
# each stage reads only the platform section and its own sections of the setup
define stamp
$(BUILD)/stamps/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2); awk '/^# /{on = ($$$$0 ~ /^# ($(3))$$$$/) || ($$$$0 ~ /^# (platform)$$$$/) ? 1 : ($$$$0 ~ /^# [a-z ]+$$$$/ ? 0 : on)} on' $(SETUP) | md5sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call stamp,synth,$(RTL) flow/vma/synth.tcl,synthesis))
$(eval $(call stamp,floorplan,$(LIB) flow/vma/floorplan.tcl $(SDC),floorplan|scan replacement))
$(eval $(call stamp,pdn,$(LIB) flow/vma/pdn.tcl,power grid))
$(eval $(call stamp,place,$(LIB) flow/vma/place.tcl $(SDC),placement and routing))

# run-time macro views
$(BUILD)/views/$(MACRO).lef: $(KIT)/lef/$(MACRO).lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(BUILD)/views/$(MACRO)_TT_1p8V_25C.lib: $(KIT)/lib/$(MACRO)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# stages
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.md5 $(VIEWS)
	@mkdir -p $(BUILD)/logs
	start=$$SECONDS; $(YOSYS) -q -l $(BUILD)/logs/1_synth.log -c flow/vma/synth.tcl; \
	  echo "synth $$((SECONDS - start)) s" >> $(BUILD)/logs/runtime.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/stamps/floorplan.md5
	start=$$SECONDS; $(OPENROAD) flow/vma/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log; \
	  echo "floorplan $$((SECONDS - start)) s" >> $(BUILD)/logs/runtime.txt

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(BUILD)/stamps/pdn.md5
	start=$$SECONDS; $(OPENROAD) flow/vma/pdn.tcl 2>&1 | tee $(BUILD)/logs/3_pdn.log; \
	  echo "pdn $$((SECONDS - start)) s" >> $(BUILD)/logs/runtime.txt

$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb $(BUILD)/stamps/place.md5
	start=$$SECONDS; QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/vma/place.tcl 2>&1 | tee $(BUILD)/logs/4_place.log; \
	  echo "place $$((SECONDS - start)) s" >> $(BUILD)/logs/runtime.txt

# floorplan and flow settings against the plan; UTIL_MAX bounds the utilization until the outline is fixed
check-floorplan: $(BUILD)/4_place.odb
	CHECK_DB=$< UTIL_MAX=$(UTIL_MAX) $(OPENROAD) scripts/check_floorplan.tcl

SIGNOFF := signoff run signoff/vma.toml -j $(THREADS)

# protocol models, outside CI: rumur from Debian
model:
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	bash model/run.sh

# testbench on the RTL, with coverage and mutants
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the late change's 2.5 ns reserve through the load-commit nets
check-reserve: $(BUILD)/4_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_reserve.tcl 2>&1 | tee $(BUILD)/reports/reserve.txt

# constraints and taps on the placed database
early: $(BUILD)/4_place.odb
	$(SIGNOFF) --early $< --out build/signoff/early

ci: function check-floorplan early

clean:
	rm -rf $(BUILD)
