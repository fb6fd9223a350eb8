SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := azov_decon
THREADS ?= 8
BUILD_DIR ?= build
OPENROAD ?= openroad
YOSYS ?= yosys
STA ?= sta

export BUILD_DIR
export TMPDIR := /tmp

ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell jq -r '.files[]' design.json)
RTL_INPUTS := design.json
else
RTL_FILES ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
RTL_INPUTS :=
endif
export RTL_FILES

RUN_OPENROAD = $(OPENROAD) -no_init -threads $(THREADS) -exit

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, never on file dates alone, because a fresh
# checkout gives every source a new date. The stamp is rewritten only when the hash differs.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

SETTINGS := flow/settings.tcl
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc

SYNTH_NETLIST := $(BUILD_DIR)/synth/$(DESIGN).synth.v
FLOORPLAN_ODB := $(BUILD_DIR)/floorplan/$(DESIGN).odb
SCAN_ODB := $(BUILD_DIR)/scan/$(DESIGN).odb
PDN_ODB := $(BUILD_DIR)/pdn/$(DESIGN).odb
PLACE_ODB := $(BUILD_DIR)/place/$(DESIGN).odb
PLACE_REPORT := $(BUILD_DIR)/report/place.rpt
SPARES_ODB := $(BUILD_DIR)/spares/$(DESIGN).odb

.PHONY: synth gating floorplan scan pdn place spares report flow-ci FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_ODB)
scan: $(SCAN_ODB)
pdn: $(PDN_ODB)
place: $(PLACE_ODB)
spares: $(SPARES_ODB)
report: $(PLACE_REPORT)

# SYNTHESIS
$(BUILD_DIR)/synth/inputs.sha: flow/synth.tcl $(SETTINGS) $(RTL_INPUTS) $(RTL_FILES) FORCE
	$(stamp)

$(SYNTH_NETLIST): $(BUILD_DIR)/synth/inputs.sha
	$(YOSYS) -q -l $(BUILD_DIR)/synth/log.txt -c flow/synth.tcl

gating: $(SYNTH_NETLIST)
	$(STA) -no_init -exit scripts/check_clock_gating.tcl 2>&1 | tee $(BUILD_DIR)/synth/gating.txt

# FLOORPLAN
$(BUILD_DIR)/floorplan/inputs.sha: flow/floorplan.tcl $(SETTINGS) $(SDC_FILES) $(SYNTH_NETLIST) FORCE
	$(stamp)

$(FLOORPLAN_ODB): $(BUILD_DIR)/floorplan/inputs.sha
	$(RUN_OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/floorplan/log.txt

# SCAN FLOPS
$(BUILD_DIR)/scan/inputs.sha: flow/scan_replace.tcl $(SETTINGS) $(FLOORPLAN_ODB) FORCE
	$(stamp)

$(SCAN_ODB): $(BUILD_DIR)/scan/inputs.sha
	$(RUN_OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(BUILD_DIR)/scan/log.txt

# POWER GRID
$(BUILD_DIR)/pdn/inputs.sha: flow/pdn.tcl $(SETTINGS) $(SCAN_ODB) FORCE
	$(stamp)

$(PDN_ODB): $(BUILD_DIR)/pdn/inputs.sha
	$(RUN_OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD_DIR)/pdn/log.txt

# GLOBAL PLACEMENT
$(BUILD_DIR)/place/inputs.sha: flow/place.tcl $(SETTINGS) $(SDC_FILES) $(PDN_ODB) FORCE
	$(stamp)

$(PLACE_ODB): $(BUILD_DIR)/place/inputs.sha
	$(RUN_OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/place/log.txt

# SPARE CELLS
$(BUILD_DIR)/spares/inputs.sha: flow/spares.tcl flow/settings_spares.tcl $(SETTINGS) $(PLACE_ODB) FORCE
	$(stamp)

$(SPARES_ODB): $(BUILD_DIR)/spares/inputs.sha
	$(RUN_OPENROAD) flow/spares.tcl 2>&1 | tee $(BUILD_DIR)/spares/log.txt

# REPORTS
$(BUILD_DIR)/report/inputs.sha: flow/report_place.tcl $(SETTINGS) $(SDC_FILES) $(PLACE_ODB) FORCE
	$(stamp)

$(PLACE_REPORT): $(BUILD_DIR)/report/inputs.sha
	$(RUN_OPENROAD) flow/report_place.tcl 2>&1 | tee $(BUILD_DIR)/report/log.txt

# CONTINUOUS INTEGRATION
flow-ci: gating $(SPARES_ODB)
	PLACED_ODB=$(SPARES_ODB) $(RUN_OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/spares/check_floorplan.txt
	SDC_MODE=func PLACED_ODB=$(SPARES_ODB) $(RUN_OPENROAD) scripts/check_flow_ci.tcl 2>&1 | tee $(BUILD_DIR)/spares/check_flow_ci_func.txt
	SDC_MODE=shift PLACED_ODB=$(SPARES_ODB) $(RUN_OPENROAD) scripts/check_flow_ci.tcl 2>&1 | tee $(BUILD_DIR)/spares/check_flow_ci_shift.txt

# CI: function checks beside the flow through the spare cells, the register block's unit bench, the
# bench of change eco1, then the early sign-off
SIGNOFF_CONFIG := signoff/azov_decon.toml
CI_DIR := $(BUILD_DIR)/ci

.PHONY: ci model-test unit-ahb

model-test:
	python3 model/test_model.py

# The register block's unit bench, with resets struck across each crossing
unit-ahb:
	tb/unit/run_ahb.sh $(BUILD_DIR)/unit_ahb

ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	if python3 model/test_model.py > $(CI_DIR)/model.log 2>&1; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "CI FAIL model self-test"; fi; \
	tail -1 $(CI_DIR)/model.log; \
	if tb/unit/run_ahb.sh $(BUILD_DIR)/unit_ahb > $(CI_DIR)/unit_ahb.log 2>&1; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "CI FAIL register block unit bench"; fi; \
	grep -E '^(PASS|FAIL|hresetn strikes|rst_n strikes)' $(CI_DIR)/unit_ahb.log | tail -4; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD_DIR)/signoff/ci-function > $(CI_DIR)/function.log 2>&1 & function_pid=$$!; \
	if $(MAKE) --no-print-directory flow-ci THREADS=8 > $(CI_DIR)/flow.log 2>&1; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "CI FAIL flow through the spare cells"; tail -20 $(CI_DIR)/flow.log; fi; \
	if tests/antenna/run_test.sh $(BUILD_DIR)/antenna_test > $(CI_DIR)/antenna.log 2>&1; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "CI FAIL GDS antenna check on its two layouts"; fi; \
	tail -1 $(CI_DIR)/antenna.log; \
	if signoff validate $(ECO1_CONFIG) > $(CI_DIR)/eco1.log 2>&1 && $(MAKE) --no-print-directory eco1-copy eco1-bench >> $(CI_DIR)/eco1.log 2>&1; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "CI FAIL change eco1 bench"; fi; \
	tail -4 $(CI_DIR)/eco1.log; \
	if wait $$function_pid; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "CI FAIL function sign-off"; fi; \
	cat $(CI_DIR)/function.log; \
	if signoff run $(SIGNOFF_CONFIG) --early $(SPARES_ODB) --out $(BUILD_DIR)/signoff/ci-early > $(CI_DIR)/early.log 2>&1; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "CI FAIL early sign-off"; fi; \
	cat $(CI_DIR)/early.log; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# PICTURES
# runs/placement.png is generated here and committed for the README.
.PHONY: pictures
pictures: $(PLACE_ODB)
	IMAGE_DB=$(PLACE_ODB) IMAGE_PNG=runs/placement.png QT_QPA_PLATFORM=offscreen $(RUN_OPENROAD) scripts/layout_image.tcl

# CLOCK TREE AND ROUTING
LAYOUT_SETTINGS := $(SETTINGS) flow/settings_layout.tcl flow/constraints.tcl flow/layer_rc.tcl
STITCH_ODB := $(BUILD_DIR)/scan_stitch/$(DESIGN).odb
CTS_ODB := $(BUILD_DIR)/cts/$(DESIGN).odb
GRT_ODB := $(BUILD_DIR)/grt/$(DESIGN).odb
DRT_ODB := $(BUILD_DIR)/drt/$(DESIGN).odb
FINAL_DIR := $(BUILD_DIR)/final
FINAL_ODB := $(FINAL_DIR)/$(DESIGN).odb
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
ECO_ODB := $(BUILD_DIR)/eco/$(DESIGN).odb
VIEWS_DIR := $(BUILD_DIR)/views

.PHONY: scan-stitch cts grt drt final gds eco clock-tree views pictures-layout pictures-spares enable-nets-routed

scan-stitch: $(STITCH_ODB)
cts: $(CTS_ODB)
grt: $(GRT_ODB)
drt: $(DRT_ODB)
final: $(FINAL_ODB) $(FINAL_GDS)
gds: $(FINAL_GDS)

$(BUILD_DIR)/scan_stitch/inputs.sha: flow/scan_stitch.tcl $(LAYOUT_SETTINGS) $(SDC_FILES) $(SPARES_ODB) FORCE
	$(stamp)

$(STITCH_ODB): $(BUILD_DIR)/scan_stitch/inputs.sha
	$(RUN_OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(BUILD_DIR)/scan_stitch/log.txt

$(BUILD_DIR)/cts/inputs.sha: flow/cts.tcl $(LAYOUT_SETTINGS) $(SDC_FILES) $(STITCH_ODB) FORCE
	$(stamp)

$(CTS_ODB): $(BUILD_DIR)/cts/inputs.sha
	$(RUN_OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/cts/log.txt

clock-tree: $(CTS_ODB)
	$(RUN_OPENROAD) scripts/report_clock_tree.tcl 2>&1 | tee $(BUILD_DIR)/cts/clock_tree.txt

# A tree is judged at global route: its insertion, skew and power on the stage's own routes.
.PHONY: clock-tree-grt power-grt
clock-tree-grt: $(GRT_ODB)
	CLOCK_ODB=$(GRT_ODB) CLOCK_PARASITICS=global_route $(RUN_OPENROAD) scripts/report_clock_tree.tcl 2>&1 \
	  | tee $(BUILD_DIR)/grt/clock_tree.txt

power-grt: $(GRT_ODB)
	scripts/power_report --stage grt --odb $(GRT_ODB) --out $(BUILD_DIR)/grt/power 2>&1 | tee $(BUILD_DIR)/grt/power.txt

$(BUILD_DIR)/grt/inputs.sha: flow/grt.tcl flow/macro_diodes.tcl $(LAYOUT_SETTINGS) $(SDC_FILES) $(CTS_ODB) FORCE
	$(stamp)

$(GRT_ODB): $(BUILD_DIR)/grt/inputs.sha
	$(RUN_OPENROAD) flow/grt.tcl 2>&1 | tee $(BUILD_DIR)/grt/log.txt

$(BUILD_DIR)/drt/inputs.sha: flow/drt.tcl flow/route_common.tcl $(LAYOUT_SETTINGS) $(GRT_ODB) FORCE
	$(stamp)

$(DRT_ODB): $(BUILD_DIR)/drt/inputs.sha
	$(RUN_OPENROAD) flow/drt.tcl 2>&1 | tee $(BUILD_DIR)/drt/log.txt

# FINISH
# The routed block is finished once without the ECO, extracted by the sign-off, repaired in
# two ECO passes and finished again as the final. Each step is kept by the content of its inputs.
ROUTED_DIR := $(BUILD_DIR)/routed
ROUTED_ODB := $(ROUTED_DIR)/$(DESIGN).odb
ROUTED_GDS := $(ROUTED_DIR)/$(DESIGN).gds

.PHONY: routed routed-parasitics

routed: $(ROUTED_ODB) $(ROUTED_GDS)

$(ROUTED_DIR)/inputs.sha: flow/finish.tcl $(LAYOUT_SETTINGS) $(DRT_ODB) FORCE
	$(stamp)

$(ROUTED_ODB): $(ROUTED_DIR)/inputs.sha
	$(RUN_OPENROAD) flow/finish.tcl 2>&1 | tee $(ROUTED_DIR)/log.txt

$(ROUTED_DIR)/gds.sha: $(ROUTED_ODB) scripts/stream_gds.py FORCE
	$(stamp)

$(ROUTED_GDS): $(ROUTED_DIR)/gds.sha
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/stream_gds.py \
	  -rd def_file=$(ROUTED_DIR)/$(DESIGN).def -rd out_file=$@ 2>&1 | tee $(ROUTED_DIR)/gds.log

# EXTRACTION OF THE ROUTED BLOCK
ROUTED_SIGNOFF_DIR := $(BUILD_DIR)/signoff/routed
ROUTED_SPEF_FILES := $(ROUTED_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
  $(ROUTED_SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef \
  $(ROUTED_SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef

routed-parasitics: $(ROUTED_SPEF_FILES)

$(BUILD_DIR)/signoff/routed.sha: $(ROUTED_ODB) $(ROUTED_GDS) $(SIGNOFF_CONFIG) FORCE
	$(stamp)

$(ROUTED_SPEF_FILES) &: $(BUILD_DIR)/signoff/routed.sha
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D odb=$(ROUTED_ODB) -D gds=$(ROUTED_GDS) \
	  --out $(ROUTED_SIGNOFF_DIR) 2>&1 | tee $(BUILD_DIR)/signoff/routed.log
	@for file in $(ROUTED_SPEF_FILES); do test -s $$file || { echo "missing $$file"; exit 1; }; done

# ENABLE NETS
# The gate copies' enable and test enable nets on the routed block, before the ECO: no pin over
# its slew or capacitance limit on them. The sign-off's electrical group fails on this block,
# since the ECO mends other nets, so only its reports are read here.
ROUTED_ELECTRICAL_DIR := $(BUILD_DIR)/signoff/routed_electrical

enable-nets-routed: $(ROUTED_ODB) $(ROUTED_GDS)
	-signoff run $(SIGNOFF_CONFIG) --only parasitics,electrical -j 2 -D odb=$(ROUTED_ODB) -D gds=$(ROUTED_GDS) \
	  --out $(ROUTED_ELECTRICAL_DIR) 2>&1 | tee $(BUILD_DIR)/signoff/routed_electrical.log
	ENABLE_ODB=$(ROUTED_ODB) ENABLE_REPORTS=$(ROUTED_ELECTRICAL_DIR)/timing $(RUN_OPENROAD) scripts/check_enable_nets.tcl \
	  2>&1 | tee $(ROUTED_DIR)/enable_nets.txt

# ECO
# Two repair passes on the routed block. The first times it with the sign-off's extraction of
# it, the second the first pass with its own.
$(BUILD_DIR)/eco/inputs.sha: flow/eco.tcl flow/macro_diodes.tcl flow/clock_leaves.tcl flow/settings_spares.tcl flow/route_common.tcl flow/trunk_wires.tcl $(LAYOUT_SETTINGS) $(SDC_FILES) $(ROUTED_ODB) $(ROUTED_SPEF_FILES) FORCE
	$(stamp)

$(ECO_ODB): $(BUILD_DIR)/eco/inputs.sha
	@mkdir -p $(BUILD_DIR)/eco_first
	ECO_PASS=1 $(RUN_OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco_first/log.txt
	ECO_PASS=2 $(RUN_OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco/log.txt

eco: $(ECO_ODB)

$(FINAL_DIR)/inputs.sha: flow/finish.tcl $(LAYOUT_SETTINGS) $(ECO_ODB) FORCE
	$(stamp)

$(FINAL_ODB): $(FINAL_DIR)/inputs.sha
	FROM_ECO=1 $(RUN_OPENROAD) flow/finish.tcl 2>&1 | tee $(FINAL_DIR)/log.txt

$(FINAL_DIR)/gds.sha: $(FINAL_ODB) scripts/stream_gds.py FORCE
	$(stamp)

$(FINAL_GDS): $(FINAL_DIR)/gds.sha
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/stream_gds.py \
	  -rd def_file=$(FINAL_DIR)/$(DESIGN).def -rd out_file=$@ 2>&1 | tee $(FINAL_DIR)/gds.log

# VIEWS
# One rule for each view, all kept by the content of their inputs. Each Liberty view is
# written by a session of its own with one corner loaded. The SDC sessions load both, so
# that a budget's reference register sits near the mean clock arrival at either corner.
VIEW_FILES := $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v \
  $(VIEWS_DIR)/$(DESIGN)_slow.spef $(VIEWS_DIR)/$(DESIGN)_fast.spef \
  $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc \
  $(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN)_fast.lib
VIEW_STAMP := $(VIEWS_DIR)/inputs.sha

.PHONY: check-views

views: $(VIEW_FILES)

$(VIEW_STAMP): flow/views.tcl $(LAYOUT_SETTINGS) $(SDC_FILES) $(FINAL_ODB) $(FINAL_GDS) FORCE
	$(stamp)

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEW_STAMP)
	cp $(FINAL_GDS) $@

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEW_STAMP)
	VIEW=lef $(RUN_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/lef.log

$(VIEWS_DIR)/$(DESIGN).v: $(VIEW_STAMP)
	VIEW=netlist $(RUN_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/netlist.log

$(VIEWS_DIR)/$(DESIGN)_slow.spef: $(VIEW_STAMP)
	VIEW=spef CORNER=slow $(RUN_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/spef_slow.log

$(VIEWS_DIR)/$(DESIGN)_fast.spef: $(VIEW_STAMP)
	VIEW=spef CORNER=fast $(RUN_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/spef_fast.log

$(VIEWS_DIR)/$(DESIGN)_func.sdc: $(VIEW_STAMP) $(VIEWS_DIR)/$(DESIGN)_slow.spef $(VIEWS_DIR)/$(DESIGN)_fast.spef
	VIEW=sdc MODE=func $(RUN_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/sdc_func.log

$(VIEWS_DIR)/$(DESIGN)_shift.sdc: $(VIEW_STAMP) $(VIEWS_DIR)/$(DESIGN)_slow.spef $(VIEWS_DIR)/$(DESIGN)_fast.spef
	VIEW=sdc MODE=shift $(RUN_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/sdc_shift.log

$(VIEWS_DIR)/$(DESIGN)_slow.lib: $(VIEW_STAMP) $(VIEWS_DIR)/$(DESIGN)_slow.spef
	VIEW=lib CORNER=slow $(RUN_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/lib_slow.log

$(VIEWS_DIR)/$(DESIGN)_fast.lib: $(VIEW_STAMP) $(VIEWS_DIR)/$(DESIGN)_fast.spef
	VIEW=lib CORNER=fast $(RUN_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/lib_fast.log

# The views as the chip sees them: the abstract in a wrapper, with both Liberty views loaded.
check-views: $(VIEW_FILES) scripts/check_views.tcl
	$(RUN_OPENROAD) scripts/check_views.tcl 2>&1 | tee $(VIEWS_DIR)/check.txt

# INTEGRATION FIGURES
# The figures of the integration notes, from the final and the full sign-off's extraction of it.
.PHONY: integration-figures

integration-figures: $(FINAL_ODB) $(FINAL_GDS)
	scripts/integration_figures --odb $(FINAL_ODB) --def $(FINAL_DIR)/$(DESIGN).def --gds $(FINAL_GDS) \
	  --parasitics $(SIGNOFF_DIR)/parasitics --out $(FINAL_DIR)/integration_figures.txt

# GDS ANTENNAS
# The kit's antenna rules on the GDS, with the metal and gates inside the SRAMs that the
# sign-off's antenna check does not read, by a stricter copy of the kit's deck written at run
# time (scripts/antenna_gds.py). A run takes over half an hour, so its summary is kept by the
# content of the GDS and the script; a failing run leaves none.
ANTENNA_THREADS ?= 4
.PHONY: antenna-gds antenna-test

antenna-gds: $(FINAL_DIR)/antenna/summary.txt

$(FINAL_DIR)/antenna/inputs.sha: $(FINAL_GDS) scripts/antenna_gds.py FORCE
	$(stamp)

$(FINAL_DIR)/antenna/summary.txt: $(FINAL_DIR)/antenna/inputs.sha
	python3 scripts/antenna_gds.py --gds $(FINAL_GDS) --top $(DESIGN) --out $(@D) --threads $(ANTENNA_THREADS)

# The check seen to pass a clean layout and fail one with a plate on a gate.
antenna-test:
	tests/antenna/run_test.sh $(BUILD_DIR)/antenna_test

# PICTURES OF THE LAYOUT
pictures-layout: $(FINAL_ODB)
	IMAGE_DB=$(FINAL_ODB) IMAGE_PNG=runs/layout.png QT_QPA_PLATFORM=offscreen $(RUN_OPENROAD) scripts/layout_image.tcl

# runs/spares.png marks the spare clusters of the final.
pictures-spares: $(FINAL_ODB)
	IMAGE_DB=$(FINAL_ODB) IMAGE_PNG=runs/spares.png QT_QPA_PLATFORM=offscreen $(RUN_OPENROAD) scripts/spare_image.tcl

# OWN CHECKS
.PHONY: scan-shift reset-xcheck power-report own-checks

scan-shift:
	@mkdir -p $(BUILD_DIR)/scan_sim
	scripts/scan_shift_sim 2>&1 | tee $(BUILD_DIR)/scan_sim/report.txt

reset-xcheck:
	@mkdir -p $(BUILD_DIR)/reset_xcheck
	scripts/reset_xcheck 2>&1 | tee $(BUILD_DIR)/reset_xcheck/report.txt

power-report:
	@mkdir -p $(BUILD_DIR)/power
	scripts/power_report 2>&1 | tee $(BUILD_DIR)/power/report.txt

own-checks: scan-shift reset-xcheck power-report clock-tree

# CHANGE ECO1: PATCHED COPY AND BENCH
# The base tree stays as released; the change is a patch applied to a copy under $(ECO1_DIR).
ECO1_DIR := $(BUILD_DIR)/eco1
ECO1_PATCH := eco/eco1/header_widening.patch
ECO1_CONFIG := signoff/azov_decon_eco1.toml
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_SOURCES := design.json $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*' | sort)
ECO1_RTL_FILES := $(addprefix $(ECO1_DIR)/,$(RTL_FILES))
ECO1_SYNTH_NETLIST := $(ECO1_DIR)/synth/$(DESIGN).synth.v
ECO1_MOVED := def moved: if . == null then . else map($$dir + .) end; \
  .files |= moved | .inc |= moved | .model = $$dir + .model | \
  .bench.files |= moved | .bench.inc |= moved | .bench.data |= moved

.PHONY: eco1-copy eco1-synth eco1-bench

eco1-copy: $(ECO1_DESIGN)
eco1-synth: $(ECO1_SYNTH_NETLIST)

$(ECO1_DIR)/copy.sha: $(ECO1_PATCH) $(ECO1_SOURCES) FORCE
	$(stamp)

# Every path in the copy's design.json names the copy, but the runs keep the base's plusargs and
# so their names, which the sign-off configuration refers to. The bench then reads the base's
# tests/cases, equal to the copy's while the patch adds no case; a patch that does must give +cases.
$(ECO1_DESIGN): $(ECO1_DIR)/copy.sha
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/model $(ECO1_DIR)/tb $(ECO1_DIR)/tests $@
	tar -c --exclude=__pycache__ rtl model tb tests | tar -x -C $(ECO1_DIR)
	patch -p1 -d $(ECO1_DIR) --no-backup-if-mismatch < $(ECO1_PATCH)
	jq --arg dir $(ECO1_DIR)/ '$(ECO1_MOVED)' design.json > $@

$(ECO1_RTL_FILES): $(ECO1_DESIGN) ;

# SYNTHESIS OF THE CHANGE
$(ECO1_DIR)/synth/inputs.sha: flow/synth.tcl $(SETTINGS) $(ECO1_DESIGN) $(ECO1_RTL_FILES) FORCE
	$(stamp)

$(ECO1_SYNTH_NETLIST): $(ECO1_DIR)/synth/inputs.sha
	BUILD_DIR=$(ECO1_DIR) RTL_FILES="$(ECO1_RTL_FILES)" $(YOSYS) -q -l $(ECO1_DIR)/synth/log.txt -c flow/synth.tcl

# BENCH OF THE CHANGE
eco1-bench: $(ECO1_DESIGN)
	@mkdir -p $(BUILD_DIR)/signoff
	signoff run $(ECO1_CONFIG) --only design,bench --out $(BUILD_DIR)/signoff/eco1-bench 2>&1 \
	  | tee $(BUILD_DIR)/signoff/eco1-bench.log

# CHANGE ECO1: METAL-ONLY ECO ON THE 1.2 FINAL
# The spares take the change on the base's final database. Every other net keeps its wires: a
# scratch design from the DEF holds them as special wires while the changed nets are routed on
# Metal1 to Metal4, and only those nets' wires go back into the database.
ECO1_SETTINGS := eco/eco1/settings.tcl flow/settings_spares.tcl $(LAYOUT_SETTINGS)
ECO1_CONNECT_DIR := $(ECO1_DIR)/connect
ECO1_ROUTE_DIR := $(ECO1_DIR)/route
ECO1_FINAL_DIR := $(ECO1_DIR)/final
ECO1_CONNECT_ODB := $(ECO1_CONNECT_DIR)/$(DESIGN).odb
ECO1_WIRES := $(ECO1_ROUTE_DIR)/wires.txt
ECO1_ODB := $(ECO1_FINAL_DIR)/$(DESIGN).odb
ECO1_GDS := $(ECO1_FINAL_DIR)/$(DESIGN).gds
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: eco1-connect eco1-route eco1-final

eco1-connect: $(ECO1_CONNECT_ODB)
eco1-route: $(ECO1_WIRES)
eco1-final: $(ECO1_ODB) $(ECO1_GDS)

$(ECO1_CONNECT_DIR)/inputs.sha: eco/eco1/connect.tcl flow/macro_diodes.tcl eco/eco1/def_wires.py $(ECO1_SETTINGS) $(FINAL_ODB) FORCE
	$(stamp)

$(ECO1_CONNECT_ODB): $(ECO1_CONNECT_DIR)/inputs.sha
	$(RUN_OPENROAD) eco/eco1/connect.tcl 2>&1 | tee $(ECO1_CONNECT_DIR)/log.txt
	python3 eco/eco1/def_wires.py held --def $(ECO1_CONNECT_DIR)/$(DESIGN).def --changed $(ECO1_CONNECT_DIR)/changed.txt \
	  --lef $(TECH_LEF) --out $(ECO1_CONNECT_DIR)/held.txt

$(ECO1_ROUTE_DIR)/inputs.sha: eco/eco1/route.tcl eco/eco1/def_wires.py $(ECO1_SETTINGS) $(ECO1_CONNECT_ODB) FORCE
	$(stamp)

$(ECO1_WIRES): $(ECO1_ROUTE_DIR)/inputs.sha
	$(RUN_OPENROAD) eco/eco1/route.tcl 2>&1 | tee $(ECO1_ROUTE_DIR)/log.txt
	python3 eco/eco1/def_wires.py routes --def $(ECO1_ROUTE_DIR)/$(DESIGN).def --changed $(ECO1_CONNECT_DIR)/changed.txt \
	  --lef $(TECH_LEF) --out $@

$(ECO1_FINAL_DIR)/inputs.sha: eco/eco1/splice.tcl $(ECO1_SETTINGS) $(ECO1_CONNECT_ODB) $(ECO1_WIRES) FORCE
	$(stamp)

$(ECO1_ODB): $(ECO1_FINAL_DIR)/inputs.sha
	$(RUN_OPENROAD) eco/eco1/splice.tcl 2>&1 | tee $(ECO1_FINAL_DIR)/log.txt

$(ECO1_FINAL_DIR)/gds.sha: $(ECO1_ODB) scripts/stream_gds.py FORCE
	$(stamp)

$(ECO1_GDS): $(ECO1_FINAL_DIR)/gds.sha
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/stream_gds.py \
	  -rd def_file=$(ECO1_FINAL_DIR)/$(DESIGN).def -rd out_file=$@ 2>&1 | tee $(ECO1_FINAL_DIR)/gds.log

# VIEWS OF THE CHANGE
# The base's view script on the change's final, one corner a session as for the base.
ECO1_VIEWS_DIR := $(ECO1_DIR)/views
ECO1_VIEW_FILES := $(subst $(VIEWS_DIR)/,$(ECO1_VIEWS_DIR)/,$(VIEW_FILES))
ECO1_VIEW_RUN = BUILD_DIR=$(ECO1_DIR) $(RUN_OPENROAD) flow/views.tcl 2>&1 | tee

.PHONY: eco1-views eco1-check-views

eco1-views: $(ECO1_VIEW_FILES)

$(ECO1_VIEWS_DIR)/inputs.sha: flow/views.tcl $(LAYOUT_SETTINGS) $(SDC_FILES) $(ECO1_ODB) $(ECO1_GDS) FORCE
	$(stamp)

$(ECO1_VIEW_FILES) &: $(ECO1_VIEWS_DIR)/inputs.sha
	cp $(ECO1_GDS) $(ECO1_VIEWS_DIR)/$(DESIGN).gds
	VIEW=lef $(ECO1_VIEW_RUN) $(ECO1_VIEWS_DIR)/lef.log
	VIEW=netlist $(ECO1_VIEW_RUN) $(ECO1_VIEWS_DIR)/netlist.log
	VIEW=spef CORNER=slow $(ECO1_VIEW_RUN) $(ECO1_VIEWS_DIR)/spef_slow.log
	VIEW=spef CORNER=fast $(ECO1_VIEW_RUN) $(ECO1_VIEWS_DIR)/spef_fast.log
	VIEW=sdc MODE=func $(ECO1_VIEW_RUN) $(ECO1_VIEWS_DIR)/sdc_func.log
	VIEW=sdc MODE=shift $(ECO1_VIEW_RUN) $(ECO1_VIEWS_DIR)/sdc_shift.log
	VIEW=lib CORNER=slow $(ECO1_VIEW_RUN) $(ECO1_VIEWS_DIR)/lib_slow.log
	VIEW=lib CORNER=fast $(ECO1_VIEW_RUN) $(ECO1_VIEWS_DIR)/lib_fast.log

eco1-check-views: $(ECO1_VIEW_FILES) scripts/check_views.tcl
	BUILD_DIR=$(ECO1_DIR) $(RUN_OPENROAD) scripts/check_views.tcl 2>&1 | tee $(ECO1_VIEWS_DIR)/check.txt

# SIGN-OFF OF THE CHANGE
# Its own configuration, held to the base's locked limits, with the frozen check against the
# base's final. The own checks read the change's final, its patched copy and its extraction.
ECO1_SIGNOFF_DIR := $(BUILD_DIR)/signoff/eco1-full
ECO1_SPEF_DIR ?= $(ECO1_SIGNOFF_DIR)/parasitics
ECO1_INPUTS := $(ECO1_ODB) $(ECO1_GDS) $(ECO1_SYNTH_NETLIST) $(ECO1_DESIGN) $(FINAL_ODB)
# The nets of the change, as its connect stage lists them
ECO1_NETS = $$(awk '$$1 == "net" {print $$2}' $(ECO1_CONNECT_DIR)/changed.txt)

.PHONY: eco1-signoff-run eco1-signoff-record eco1-scan-shift eco1-reset-xcheck eco1-clock-tree \
  eco1-paths eco1-changed-paths eco1-power eco1-floorplan eco1-integration-figures eco1-pictures

eco1-signoff-run: $(ECO1_INPUTS)
	@mkdir -p $(BUILD_DIR)/signoff
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(ECO1_SIGNOFF_DIR) 2>&1 | tee $(BUILD_DIR)/signoff/eco1-full.log

eco1-signoff-record: $(ECO1_INPUTS)
	@mkdir -p $(BUILD_DIR)/signoff
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(BUILD_DIR)/signoff/eco1-record 2>&1 \
	  | tee $(BUILD_DIR)/signoff/eco1-record.log

eco1-scan-shift: $(ECO1_ODB)
	@mkdir -p $(ECO1_DIR)/scan_sim
	BUILD_DIR=$(ECO1_DIR) scripts/scan_shift_sim 2>&1 | tee $(ECO1_DIR)/scan_sim/report.txt

eco1-reset-xcheck: $(ECO1_DESIGN)
	@mkdir -p $(ECO1_DIR)/reset_xcheck
	BUILD_DIR=$(ECO1_DIR) DESIGN_JSON=$(ECO1_DESIGN) scripts/reset_xcheck 2>&1 | tee $(ECO1_DIR)/reset_xcheck/report.txt

eco1-clock-tree: $(ECO1_ODB)
	CLOCK_ODB=$(ECO1_ODB) CLOCK_SPEF=$(ECO1_SPEF_DIR)/slow_1p08V_125C.spef $(RUN_OPENROAD) scripts/report_clock_tree.tcl \
	  2>&1 | tee $(ECO1_FINAL_DIR)/clock_tree.txt

eco1-paths: $(ECO1_ODB)
	CORNER=slow PATHS_ODB=$(ECO1_ODB) PATHS_SPEF=$(ECO1_SPEF_DIR)/slow_1p08V_125C.spef $(RUN_OPENROAD) scripts/report_paths.tcl \
	  2>&1 | tee $(ECO1_FINAL_DIR)/paths_slow.txt
	CORNER=fast PATHS_ODB=$(ECO1_ODB) PATHS_SPEF=$(ECO1_SPEF_DIR)/fast_1p32V_m40C.spef $(RUN_OPENROAD) scripts/report_paths.tcl \
	  2>&1 | tee $(ECO1_FINAL_DIR)/paths_fast.txt

# The changed nets' worst paths on the base's final and on the change's, each with its own
# sign-off extraction.
eco1-changed-paths: $(ECO1_ODB) $(FINAL_ODB)
	for corner in slow fast; do \
	  spef=$$([ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef; \
	  CORNER=$$corner PATHS_ODB=$(FINAL_ODB) PATHS_SPEF=$(SIGNOFF_DIR)/parasitics/$$spef PATHS_NETS="$(ECO1_NETS)" \
	    $(RUN_OPENROAD) eco/eco1/changed_paths.tcl > $(ECO1_FINAL_DIR)/changed_paths_base_$$corner.txt 2>&1 || exit 1; \
	  CORNER=$$corner PATHS_ODB=$(ECO1_ODB) PATHS_SPEF=$(ECO1_SPEF_DIR)/$$spef PATHS_NETS="$(ECO1_NETS)" \
	    $(RUN_OPENROAD) eco/eco1/changed_paths.tcl > $(ECO1_FINAL_DIR)/changed_paths_$$corner.txt 2>&1 || exit 1; \
	done
	grep -h -A20 "^CHANGED PATHS" $(ECO1_FINAL_DIR)/changed_paths_base_slow.txt $(ECO1_FINAL_DIR)/changed_paths_slow.txt \
	  $(ECO1_FINAL_DIR)/changed_paths_base_fast.txt $(ECO1_FINAL_DIR)/changed_paths_fast.txt

eco1-power: $(ECO1_ODB)
	@mkdir -p $(ECO1_DIR)/power
	DESIGN_JSON=$(ECO1_DESIGN) scripts/power_report --stage final --odb $(ECO1_ODB) --spef $(ECO1_SPEF_DIR)/typ_1p20V_25C.spef \
	  --out $(ECO1_DIR)/power 2>&1 | tee $(ECO1_DIR)/power/report.txt

eco1-floorplan: $(ECO1_ODB)
	CHANGE_SETTINGS=eco/eco1/settings.tcl PLACED_ODB=$(ECO1_ODB) $(RUN_OPENROAD) scripts/check_floorplan.tcl \
	  2>&1 | tee $(ECO1_FINAL_DIR)/check_floorplan.txt

eco1-integration-figures: $(ECO1_ODB) $(ECO1_GDS)
	scripts/integration_figures --odb $(ECO1_ODB) --def $(ECO1_FINAL_DIR)/$(DESIGN).def --gds $(ECO1_GDS) \
	  --parasitics $(ECO1_SPEF_DIR) --out $(ECO1_FINAL_DIR)/integration_figures.txt

.PHONY: eco1-antenna-gds
eco1-antenna-gds: $(ECO1_FINAL_DIR)/antenna/summary.txt

$(ECO1_FINAL_DIR)/antenna/inputs.sha: $(ECO1_GDS) scripts/antenna_gds.py FORCE
	$(stamp)

$(ECO1_FINAL_DIR)/antenna/summary.txt: $(ECO1_FINAL_DIR)/antenna/inputs.sha
	python3 scripts/antenna_gds.py --gds $(ECO1_GDS) --top $(DESIGN) --out $(@D) --threads $(ANTENNA_THREADS)

# runs/layout.png from the change's final, and runs/eco1_spares.png marking its spares and nets.
eco1-pictures: $(ECO1_ODB)
	IMAGE_DB=$(ECO1_ODB) IMAGE_PNG=runs/layout.png QT_QPA_PLATFORM=offscreen $(RUN_OPENROAD) scripts/layout_image.tcl
	IMAGE_DB=$(ECO1_ODB) IMAGE_PNG=runs/eco1_change.png CHANGE_LIST=$(ECO1_CONNECT_DIR)/changed.txt QT_QPA_PLATFORM=offscreen \
	  $(RUN_OPENROAD) eco/eco1/change_image.tcl

# FULL SIGN-OFF (outside CI)
# Rebuilds every stage to the GDS, extracts it, runs the ECO round on it, writes the
# hand-off views, runs the whole sign-off in both modes at every corner, then the project's
# own checks on the final netlist with the sign-off's extracted parasitics. Every part
# runs, and the target fails if any part fails.
SIGNOFF_DIR := $(BUILD_DIR)/signoff/full
# The sign-off's parallel jobs; its figures do not depend on them.
SIGNOFF_JOBS ?= 4
SIGNOFF_SPEF_SLOW := $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
SIGNOFF_SPEF_TYP := $(SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef
SIGNOFF_SPEF_FAST := $(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef

.PHONY: signoff signoff-run signoff-record clock-tree-final paths-final power-final floorplan-final

# The full run applies the release bars: nothing may be open, an extra bench does not count
# towards the mutation check, and the main figures must lie near the committed
# runs/signoff.csv. That record is written by a full run of its own (signoff-record), since
# the command takes no --record together with --release.
signoff-run: $(FINAL_ODB) $(FINAL_GDS)
	@mkdir -p $(BUILD_DIR)/signoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_DIR) 2>&1 | tee $(BUILD_DIR)/signoff/full.log

signoff-record: $(FINAL_ODB) $(FINAL_GDS)
	@mkdir -p $(BUILD_DIR)/signoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(BUILD_DIR)/signoff/record 2>&1 | tee $(BUILD_DIR)/signoff/record.log

# The floorplan check (outline, utilization, macros, pins, scan) on the final database.
floorplan-final: $(FINAL_ODB)
	PLACED_ODB=$(FINAL_ODB) $(RUN_OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FINAL_DIR)/check_floorplan.txt

clock-tree-final: $(FINAL_ODB)
	CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(SIGNOFF_SPEF_SLOW) $(RUN_OPENROAD) scripts/report_clock_tree.tcl 2>&1 | tee $(FINAL_DIR)/clock_tree.txt

# The worst setup, hold, recovery and removal paths of the final at the slow and the fast corner,
# one corner a session, on the full sign-off's extraction.
paths-final: $(FINAL_ODB)
	CORNER=slow PATHS_ODB=$(FINAL_ODB) PATHS_SPEF=$(SIGNOFF_SPEF_SLOW) $(RUN_OPENROAD) scripts/report_paths.tcl 2>&1 | tee $(FINAL_DIR)/paths_slow.txt
	CORNER=fast PATHS_ODB=$(FINAL_ODB) PATHS_SPEF=$(SIGNOFF_SPEF_FAST) $(RUN_OPENROAD) scripts/report_paths.tcl 2>&1 | tee $(FINAL_DIR)/paths_fast.txt

power-final: $(FINAL_ODB)
	@mkdir -p $(BUILD_DIR)/power
	scripts/power_report --stage final --odb $(FINAL_ODB) --spef $(SIGNOFF_SPEF_TYP) 2>&1 | tee $(BUILD_DIR)/power/report.txt

# Release 1.3: the base level and the change, each with its own checks. A level whose final
# fails runs no further step of its own.
BASE_STEPS := final views check-views signoff-run scan-shift reset-xcheck clock-tree-final paths-final \
  power-final floorplan-final integration-figures enable-nets-routed antenna-gds
ECO1_STEPS := eco1-final eco1-views eco1-check-views eco1-signoff-run eco1-scan-shift eco1-reset-xcheck \
  eco1-clock-tree eco1-paths eco1-changed-paths eco1-power eco1-floorplan eco1-integration-figures \
  eco1-antenna-gds

.PHONY: signoff-base signoff-eco1

signoff-base signoff-eco1:
	@mkdir -p $(BUILD_DIR)/signoff
	@failed=0; steps="$(if $(filter signoff-base,$@),$(BASE_STEPS),$(ECO1_STEPS))"; \
	for step in $$steps; do \
	  if ! $(MAKE) --no-print-directory $$step; then \
	    failed=$$((failed+1)); echo "make $@: $$step failed"; \
	    if [ $$step = final ] || [ $$step = eco1-final ]; then echo "make $@: no final, so the other steps are not run"; break; fi; \
	  fi; \
	done; \
	echo "make $@: $$failed of $$(echo $$steps | wc -w) steps failed"; \
	test $$failed -eq 0

signoff:
	@failed=0; \
	for level in signoff-base signoff-eco1; do \
	  $(MAKE) --no-print-directory $$level || failed=$$((failed+1)); \
	done; \
	echo "make signoff: $$failed of 2 levels failed"; \
	test $$failed -eq 0
