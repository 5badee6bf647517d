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
CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
PYTHON ?= $(or $(PYTHON_EXE),python3)
CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
STREAM_LEFS := $(CELLS)/techlef/sky130_fd_sc_hd__nom.tlef $(CELLS)/lef/sky130_fd_sc_hd.lef $(BUILD)/views/$(MACRO).lef
STREAM_GDS := $(CELLS)/gds/sky130_fd_sc_hd.gds $(KIT)/gds/$(MACRO).gds

export BUILD_DIR := $(BUILD)
export FLOW_DIR := flow
export RTL_FILES := $(RTL)

.PHONY: all synth floorplan pdn place cts groute route repair final gds views check-floorplan check-macro-inputs check-reserve pin-check four-state scan-shift model bench bench-eco function early ci signoff clean FORCE

all: views

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
groute: $(BUILD)/6_groute.odb
route: $(BUILD)/6_route.odb
repair: $(BUILD)/6_final.odb
final: $(BUILD)/handoff/vma.v
gds: $(BUILD)/6_final.gds
views: $(BUILD)/reports/views_read.txt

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
$(eval $(call stamp,place,$(LIB) flow/vma/place.tcl flow/vma/scan_stitch.tcl $(SDC),placement and routing|scan chains))
$(eval $(call stamp,cts,$(LIB) flow/vma/cts.tcl $(SDC),clock tree|placement and routing))
$(eval $(call stamp,groute,$(LIB) flow/vma/groute.tcl,placement and routing|routing))
$(eval $(call stamp,droute,$(LIB) flow/vma/droute.tcl flow/vma/wires.tcl,placement and routing|routing))
$(eval $(call stamp,repair,$(LIB) flow/vma/repair.tcl flow/vma/wires.tcl flow/vma/route_session.tcl flow/vma/extract.tcl $(SDC),placement and routing|routing|clock tree|hand-off))
$(eval $(call stamp,electrical,$(LIB) flow/vma/electrical.tcl flow/vma/clock_balance.tcl flow/vma/wires.tcl flow/vma/route_session.tcl flow/vma/extract.tcl $(SDC),placement and routing|routing|clock tree|hand-off))
$(eval $(call stamp,antenna,$(LIB) flow/vma/antenna.tcl flow/vma/wires.tcl flow/vma/route_session.tcl,floorplan|placement and routing|routing))
$(eval $(call stamp,finish,$(LIB) flow/vma/finish.tcl flow/vma/timing_model.tcl flow/vma/stream.py $(SDC),hand-off))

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

$(BUILD)/5_cts.odb: $(BUILD)/4_place.odb $(BUILD)/stamps/cts.md5
	start=$$SECONDS; $(OPENROAD) flow/vma/cts.tcl 2>&1 | tee $(BUILD)/logs/5_cts.log; \
	  echo "cts $$((SECONDS - start)) s" >> $(BUILD)/logs/runtime.txt

$(BUILD)/6_groute.odb: $(BUILD)/5_cts.odb $(BUILD)/stamps/groute.md5
	start=$$SECONDS; $(OPENROAD) flow/vma/groute.tcl 2>&1 | tee $(BUILD)/logs/6_groute.log; \
	  echo "groute $$((SECONDS - start)) s" >> $(BUILD)/logs/runtime.txt

$(BUILD)/6_route.odb: $(BUILD)/6_groute.odb $(BUILD)/stamps/droute.md5
	start=$$SECONDS; $(OPENROAD) flow/vma/droute.tcl 2>&1 | tee $(BUILD)/logs/6_droute.log; \
	  echo "droute $$((SECONDS - start)) s" >> $(BUILD)/logs/runtime.txt

$(BUILD)/6_repair_route.odb: $(BUILD)/6_route.odb $(BUILD)/stamps/repair.md5
	start=$$SECONDS; $(OPENROAD) flow/vma/repair.tcl 2>&1 | tee $(BUILD)/logs/6_repair.log; \
	  echo "repair $$((SECONDS - start)) s" >> $(BUILD)/logs/runtime.txt

$(BUILD)/6_electrical.odb: $(BUILD)/6_repair_route.odb $(BUILD)/stamps/electrical.md5
	start=$$SECONDS; $(OPENROAD) flow/vma/electrical.tcl 2>&1 | tee $(BUILD)/logs/6_electrical.log; \
	  echo "electrical $$((SECONDS - start)) s" >> $(BUILD)/logs/runtime.txt

$(BUILD)/6_final.odb: $(BUILD)/6_electrical.odb $(BUILD)/stamps/antenna.md5
	start=$$SECONDS; $(OPENROAD) flow/vma/antenna.tcl 2>&1 | tee $(BUILD)/logs/6_antenna.log; \
	  echo "antenna $$((SECONDS - start)) s" >> $(BUILD)/logs/runtime.txt

# hand-off: netlist, DEF, abstract, constraints and parasitics per corner, then GDS and one
# Liberty view per corner
HANDOFF := $(BUILD)/handoff
SPEFS := $(foreach corner,$(CORNERS),$(HANDOFF)/vma_$(corner).spef)
LIBERTY := $(foreach corner,$(CORNERS),$(HANDOFF)/vma_$(corner).lib)
FINISHED := $(HANDOFF)/vma.v $(HANDOFF)/vma_power.v $(HANDOFF)/vma.lef $(HANDOFF)/vma_func.sdc $(HANDOFF)/vma_shift.sdc $(SPEFS)

$(FINISHED) $(BUILD)/6_final.def &: $(BUILD)/6_final.odb $(BUILD)/stamps/finish.md5
	start=$$SECONDS; QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/vma/finish.tcl 2>&1 | tee $(BUILD)/logs/6_finish.log; \
	  echo "finish $$((SECONDS - start)) s" >> $(BUILD)/logs/runtime.txt

$(BUILD)/6_final.gds: $(BUILD)/6_final.def
	$(PYTHON) flow/vma/stream.py $(DESIGN) $< $@ "$(STREAM_LEFS)" "$(STREAM_GDS)" $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map

$(HANDOFF)/vma.gds: $(BUILD)/6_final.gds
	ln -f $< $@ 2>/dev/null || cp $< $@

$(HANDOFF)/vma_%.lib: $(HANDOFF)/vma_%.spef $(HANDOFF)/vma.v
	CORNER=$* $(OPENROAD) flow/vma/timing_model.tcl 2>&1 | tee $(BUILD)/logs/6_lib_$*.log

# each view read back by the tool that takes it, and any view that can't be read fails
$(BUILD)/reports/views_read.txt: $(FINISHED) $(BUILD)/6_final.def $(LIBERTY) $(HANDOFF)/vma.gds scripts/check_views.py scripts/check_views.tcl
	@mkdir -p $(@D)
	OPENROAD="$(OPENROAD)" $(PYTHON) scripts/check_views.py $(HANDOFF) $(BUILD)/6_final.def "$(CORNERS)" 2>&1 | tee $@

# floorplan, scan chains and flow settings against the plan; UTIL_MAX bounds the utilization
# of a placed database, and the routed one is held to the target itself
check-floorplan: $(BUILD)/4_place.odb
	CHECK_DB=$< UTIL_MAX=$(UTIL_MAX) $(OPENROAD) scripts/check_floorplan.tcl

# no reset port may reach a macro input through register clears
check-macro-inputs: $(BUILD)/2_floorplan.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_macro_inputs.tcl

SIGNOFF := signoff run signoff/vma.toml -j $(THREADS)
# RECORD=--record writes the sign-off run's figures to runs/signoff.csv
RECORD ?=

# protocol models, outside CI: rumur from Debian
model:
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	bash model/run.sh

# testbench on the RTL, with coverage and mutants
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the late change's bench on its patched RTL and testbench
bench-eco: eco-rtl
	$(SIGNOFF) -D revision=eco --only lock,design,bench --out build/signoff/bench-eco

# the late change's 2.5 ns reserve through the load-commit nets
check-reserve: $(BUILD)/4_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_reserve.tcl 2>&1 | tee $(BUILD)/reports/reserve.txt

# every bench run with a check on each macro's input pins bound in; the bench itself may not
# reach inside the design
pin-check:
	$(PYTHON) tb/macro_pin_check.py build/checks/macro_pins

# a short four-state simulation of the synthesized netlist: no control output unknown after reset
four-state: $(BUILD)/1_synth.v
	NETLIST=$< bash scripts/four_state/run.sh

# a pattern through every scan chain of the placed netlist
scan-shift: $(BUILD)/4_place.odb
	NETLIST=$(BUILD)/4_place.v CHAINS=$(BUILD)/reports/scan_chains.txt bash scripts/scan_shift/run.sh

# constraints and taps on the placed database
early: $(BUILD)/4_place.odb
	$(SIGNOFF) --early $< --out build/signoff/early

ci: function bench-eco pin-check four-state check-macro-inputs check-floorplan scan-shift early

# every level from its sources to GDS and the hand-off views, the project's own checks on the
# routed database and the sign-off command, then the late change on that database and its
# sign-off; every check runs, and any failure fails
FINAL_DB := $(BUILD)/6_final.odb
FINAL_SPEF := $(HANDOFF)/vma_ss_100C_1v60.spef
signoff: views
	@mkdir -p build/checks
	status=0; \
	CHECK_DB=$(FINAL_DB) UTIL_MIN=0.44 UTIL_MAX=0.46 $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee build/checks/floorplan.txt || status=1; \
	CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) $(OPENROAD) scripts/check_reserve.tcl 2>&1 | tee build/checks/reserve.txt || status=1; \
	CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_macro_inputs.tcl 2>&1 | tee build/checks/macro_inputs.txt || status=1; \
	for corner in $(CORNERS); do \
	  CHECK_DB=$(FINAL_DB) CHECK_CORNER=$$corner CHECK_SPEF=$(HANDOFF)/vma_$$corner.spef $(OPENROAD) scripts/check_clock_tree.tcl 2>&1 | tee build/checks/clock_tree_$$corner.txt || status=1; \
	done; \
	NETLIST=$(BUILD)/handoff/vma.v bash scripts/four_state/run.sh 2>&1 | tee build/checks/four_state.txt || status=1; \
	NETLIST=$(BUILD)/handoff/vma.v CHAINS=$(BUILD)/reports/scan_chains.txt bash scripts/scan_shift/run.sh 2>&1 | tee build/checks/scan_shift.txt || status=1; \
	$(SIGNOFF) $(RECORD) --out build/signoff/full || status=1; \
	$(MAKE) eco THREADS=$(THREADS) || status=1; \
	$(SIGNOFF) -D revision=eco $(RECORD) --out build/signoff/full-eco || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# ECO revision: the frozen RTL and the testbench are copied beside the base build and
# patched there, and the RTL copy goes through the base's own synthesis rules. Fuzz is
# refused, so a patch that no longer fits its sources stops the build.
ECO_BUILD ?= build/vma-eco
ECO_RTL := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL))

.PHONY: eco-rtl eco-synth

eco-rtl: $(ECO_BUILD)/stamps/rtl_patch $(ECO_BUILD)/stamps/tb_patch

define eco_patch
$(ECO_BUILD)/stamps/$(1)_patch: $(wildcard $(1)/*) eco/$(1).patch
	rm -rf $(ECO_BUILD)/$(1) $$@
	mkdir -p $(ECO_BUILD) $$(@D)
	cp -r $(1) $(ECO_BUILD)/$(1)
	patch -d $(ECO_BUILD) -p1 -F0 --batch --no-backup-if-mismatch -r - < eco/$(1).patch
	touch $$@
endef
$(eval $(call eco_patch,rtl))
$(eval $(call eco_patch,tb))

eco-synth: eco-rtl
	$(MAKE) synth BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)"

# The late change is a script on the base's databases. The trial times it on the clock-tree
# database. The change itself is made on the routed database, and the ECO build is then
# finished and streamed by the base's own rules, which must take that database as it is.
.PHONY: eco-trial eco

eco-trial: $(BUILD)/5_cts.odb
	@mkdir -p $(ECO_BUILD)/logs
	ECO_MODE=trial ECO_BASE=$< BUILD_DIR=$(ECO_BUILD) $(OPENROAD) flow/vma/eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_trial.log

eco: eco-synth $(BUILD)/6_final.odb
	rm -rf $(ECO_BUILD)/handoff $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.gds
	ECO_MODE=final ECO_BASE=$(BUILD)/6_final.odb BUILD_DIR=$(ECO_BUILD) $(OPENROAD) flow/vma/eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_eco.log
	$(MAKE) views BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)" -o $(ECO_BUILD)/6_final.odb
