# Goldeye-BCI build

THREADS ?= 4
BUILD := build
PLATFORM_DIR := $(BUILD)/platform/asap7
PLATFORM_STAMP := $(PLATFORM_DIR)/.setup_stamp

comma := ,
space := $(subst ,, )

SLICE_UNITS := u_lane,u_barycentric,u_store,u_buffer,u_queue,u_control
TOP_UNITS := u_intake,u_allocator,u_steering,u_router,u_tracker,u_gather,u_registers

# RTL lists, from the design descriptions
json_list = $(shell python3 -c 'import functools, json, sys; \
  print(" ".join(functools.reduce(lambda value, key: value[key], sys.argv[2:], json.load(open(sys.argv[1])))))' \
  $(1) $(2))
design_files = $(call json_list,designs/$(1).json,files)
RTL_bci_slice := $(call design_files,bci_slice)
RTL_goldeye_bci := $(call design_files,goldeye_bci)
BENCH_FILES := $(call json_list,designs/goldeye_bci.json,bench files)

# The clock gate model becomes the kit's integrated clock gate in synthesis
synthesis_files = $(patsubst rtl/lib/bci_clock_gate.sv,flow/synthesis/bci_clock_gate.sv,$(RTL_$(1)))

slow_libs = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz

include tools/tools.mk
include tools/eco.mk
include tools/checks.mk
include tests/checks.mk

.DEFAULT_GOAL := help
.PHONY: help sim unit-tests technology synth synth-slice synth-top check-shape equiv-clock-gate equiv-slice equiv-release equiv-release-banks equiv-release-control equiv-sequential equiv-sequential-fault equiv-sequential-slice equiv-sequential-slice-fault \
  scan-shift scan-shift-slice scan-shift-top scan-boundary flat-timing cell-breakdown power-breakdown \
  mutant-proofs mutant-store-reach check-levels bump-sources package package-readback signoff \
  signoff-early signoff-early-slice signoff-early-top lock ci clean FORCE

help:
	@echo "Goldeye-BCI make targets (THREADS=$(THREADS)):"
	@echo "  technology           run-time copy of the kit in $(PLATFORM_DIR), without the withdrawn SRAM"
	@echo "  sim                  one testbench run on the RTL (TEST=workload SEED=1)"
	@echo "  unit-tests           unit tests of the barycentric unit, the reciprocal, the FP32 operators, the store's sub-banks and the request tracker"
	@echo "  synth                synth-slice and synth-top"
	@echo "  synth-slice          synthesis of bci_slice into $(BUILD)/bci_slice/synth"
	@echo "  synth-top            synthesis of goldeye_bci, bci_slice as a black box, into $(BUILD)/goldeye_bci/synth"
	@echo "  floorplan-slice      floorplan of bci_slice, $(BUILD)/bci_slice/2_floorplan.odb (and .def)"
	@echo "  place-global-slice   global placement and scan chains of bci_slice, 3_place_global.odb"
	@echo "  place-slice          repair and detailed placement of bci_slice"
	@echo "  floorplan-top, place-global-top, place-top, place"
	@echo "                       the same stages of goldeye_bci, and both levels"
	@echo "  equiv-slice        equivalence of a slice netlist with the RTL (NETLIST=..., default the synthesized one)"
	@echo "  equiv-release      the slice RTL against release 1.0's (RELEASE_COMMIT), in the functional mode"
	@echo "  equiv-release-banks  the store's sub-banks against release 1.0's, banks clocked through their gates"
	@echo "  equiv-release-control  the slice control against release 1.0's, with its two new clock gates"
	@echo "  equiv-sequential   the barycentric unit's RTL against release 1.0's by sequential equivalence (open tools)"
	@echo "  equiv-sequential-fault  the same check on a narrowed back window, which must be found different"
	@echo "  equiv-sequential-slice  the whole slice the same way (about 30 minutes), and -fault on a bad bank gate"
	@echo "  equiv-clock-gate   equivalence of the clock gate model with the kit cell that synthesis maps it to"
	@echo "  check-shape          no instance or view of the withdrawn SRAM in the kit copy, RTL or build outputs"
	@echo "  check-floorplan      placed levels against the floorplan and scan targets (-slice, -top)"
	@echo "  signoff-early        sign-off constraint checks, slice on its global placement if it exists, top on its netlist"
	@echo "  cts-slice, route-slice, final-slice"
	@echo "                       clock tree, routing, timing ECO, GDS and hand-off views of bci_slice"
	@echo "  cts-top, route-top, final-top, final"
	@echo "                       the same stages of goldeye_bci, and both levels"
	@echo "  scan-shift           shift through every scan chain of the routed netlists (-slice, -top)"
	@echo "  scan-boundary        timing of every scan pin of the top and the slices, both modes"
	@echo "  mutant-proofs        equivalence of the surviving adder mutant, and a caught one found different"
	@echo "  mutant-store-reach   store checks bound into every run: no read meets beats of one word pair closer than four"
	@echo "  cell-breakdown       cells of each final layout by purpose, against its synthesis netlist"
	@echo "  power-breakdown      power by unit and class from each level's sign-off run, and the RTL's register classes"
	@echo "  flat-timing          flat timing, port register skew and clock slew across both levels"
	@echo "  check-levels         SLVT share per level and the static drops of both levels per rail"
	@echo "  bump-sources         the top's supply feed points under the assumed bump map, for sign-off"
	@echo "  package              hand-off package of each level in $(BUILD)/package, with manifest and checksums"
	@echo "  package-readback     the top's package timed in fresh sessions, both modes at SS and FF, against sign-off"
	@echo "  signoff              both levels from a clean checkout to GDS, sign-off and the own checks"
	@echo "                       (SIGNOFF_RECORD=1 records the figures, SIGNOFF_RELEASE=1 applies the release bars)"
	@echo "  eco-source           an ECO's patches (ECO_PATCHES) applied to copies of rtl and tb in $(BUILD)/eco/src"
	@echo "  eco-synth            synthesis of the patched top into $(BUILD)/eco/synth"
	@echo "  eco-layout           the functional ECO on the routed top (ECO_START_DB): cones, new cells placed, incremental route"
	@echo "  eco-final, eco-views, eco-gds"
	@echo "                       fill, extraction and final views, timing views and LEF, merged GDS of the ECO"
	@echo "  equiv-top, equiv-eco equivalence of the routed top with its RTL, and of the ECO's with the patched RTL"
	@echo "  eco-picture          picture of the ECO's top from its merged GDS, the ECO's cells in red"
	@echo "  eco-scan-shift, eco-scan-boundary  scan checks of the ECO's top"
	@echo "  unit-test-faults     the request tracker's unit test on each fault of tests/cases/status, which it must fail"
	@echo "  status-probe         STATUS against the result pieces still owed in the bench's runs"
	@echo "  clock-arrivals-fault the clock arrival check at SS against targets that have the skid buffers lag, which must fail"
	@echo "  view-agreement       the top through the slice views against flat timing at every slice pin (-fault: router-extraction views)"
	@echo "  scan-enable-timing   scan_en against the tester's rule at SS, both levels (-fault: a 7 ns tester period)"
	@echo "  fold-diff            release 1.5's rtl and tb against release 1.4's patched sources, at commit 3ed9e7a only (-fault: one more line)"
	@echo "  check-status-edges   STATUS bit 2 against the interface's rule in every clk cycle of the bench's runs (-faults)"
	@echo "  check-high-half      no high half without the low half of its bus beat, at the router and the gather (-fault)"
	@echo "  power-rule           a power controller model stops clk on STATUS bit 2 clear, no beat lost or late (-fault: on bit 0)"
	@echo "  spare-report         spare islands and register distances of each final layout (-placed on detailed placement)"
	@echo "  spare-fixes          three metal-only fixes through the islands of the routed levels, timed at SS"
	@echo "  spare-report-fault   the same with the spares of a quarter of each die left out, which must fail"
	@echo "  lock                 locked limits against the shared copy"
	@echo "  ci                   the checks that run on every landing (.ci/run)"
	@echo "  clean                remove the build outputs of both levels"

# Technology
technology: $(PLATFORM_STAMP)

$(PLATFORM_STAMP): FORCE
	@scripts/setup_technology.sh

# Content stamps of the synthesis inputs
$(BUILD)/%/synth/inputs.sha256: FORCE | $(PLATFORM_STAMP)
	@mkdir -p $(@D)
	@printf '%s\n' $(call synthesis_files,$*) > $(@D)/files.f
	@sha256sum $(call synthesis_files,$*) $(@D)/files.f designs/$*.json flow/constraints/$*.sdc \
	  tools/synth.tcl tools/tools.mk $(PLATFORM_STAMP) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Testbench run on the RTL
# Every run of the bench takes the IDENT value that the design file's runs give.
TEST ?= workload
SEED ?= 1
BENCH_IDENT = $(shell scripts/bench_ident.py designs/goldeye_bci.json)

sim:
	@mkdir -p $(BUILD)/sim
	@printf '%s\n' $(RTL_goldeye_bci) tb/models/fakeram_256x64.v $(BENCH_FILES) > $(BUILD)/sim/files.f
	$(call simulate,$(BUILD)/sim/files.f,goldeye_bci_tb,$(SEED),+test=$(TEST) $(BENCH_IDENT))

# rtl and tb against release 1.4's patched sources, of which only the IDENT lines may differ
# This compares release 1.5's sources and passes at its commit, 3ed9e7a. Later sources differ in
# more than IDENT, so neither make signoff nor the landing checks run it.
.PHONY: fold-diff fold-diff-fault
FOLD_DIFF ?= $(BUILD)/fold_diff

fold-diff:
	@scripts/fold_diff.sh --out $(FOLD_DIFF)/sources

# The same with one more line changed in a copy of tb, which must fail
fold-diff-fault:
	@rm -rf $(FOLD_DIFF)/fault && mkdir -p $(FOLD_DIFF)/fault && cp -r tb $(FOLD_DIFF)/fault/tb
	@sed -i 's/^  bit           hold_quads = 1.b0;$$/  bit           hold_quads = 1'"'"'b1;/' $(FOLD_DIFF)/fault/tb/bci_traffic.sv
	@scripts/fold_diff.sh --tb $(FOLD_DIFF)/fault/tb --out $(FOLD_DIFF)/fault/run > $(FOLD_DIFF)/fault/run.log 2>&1; \
	  status=$$?; grep -A2 'not on the allowed list' $(FOLD_DIFF)/fault/run.log; tail -1 $(FOLD_DIFF)/fault/run.log; \
	  if [ $$status -eq 1 ] && grep -q '^fold-diff: FAIL$$' $(FOLD_DIFF)/fault/run.log && \
	    grep -q "^  tb/bci_traffic.sv	+  bit           hold_quads = 1'b1;$$" $(FOLD_DIFF)/fault/run.log; then \
	    echo "fold-diff-fault: caught, the changed line of tb/bci_traffic.sv is not on the allowed list"; \
	  else echo "fold-diff-fault: not caught (exit $$status)"; exit 1; fi

# Unit tests of the datapath units
# The FP32 test expects a zero lane result right after reset, where data flops without reset hold
# an unknown value in four states, so it runs from a random two-state start.
UNIT_barycentric := rtl/bci_pkg.sv rtl/fp/bci_fp32_add.sv rtl/fp/bci_fp32_mul.sv rtl/lib/bci_clock_gate.sv \
  rtl/slice/bci_barycentric_pixels.sv rtl/slice/bci_reciprocal.sv rtl/slice/bci_barycentric_unit.sv
UNIT_reciprocal := rtl/bci_pkg.sv rtl/slice/bci_reciprocal.sv
UNIT_fp32 := rtl/bci_pkg.sv rtl/fp/bci_fp32_add.sv rtl/fp/bci_fp32_mul.sv rtl/slice/bci_lane.sv
UNIT_store_banks := rtl/lib/bci_clock_gate.sv rtl/lib/bci_sram_256x64.sv rtl/slice/bci_store_banks.sv
UNIT_request_tracker := rtl/top/bci_request_tracker.sv
UNIT_OPTIONS_fp32 := --two-state=random:1

unit-tests:
	@mkdir -p $(BUILD)/unit
	@for unit in barycentric reciprocal fp32 store_banks request_tracker; do \
	  options=""; \
	  case $$unit in barycentric) files="$(UNIT_barycentric)";; reciprocal) files="$(UNIT_reciprocal)";; \
	    fp32) files="$(UNIT_fp32)"; options="$(UNIT_OPTIONS_fp32)";; \
	    store_banks) files="$(UNIT_store_banks)";; request_tracker) files="$(UNIT_request_tracker)";; esac; \
	  printf '%s\n' tests/unit/bci_$${unit}_tb.sv $$files > $(BUILD)/unit/$$unit.f; \
	  echo "unit test: $$unit"; \
	  $(call simulate,$(BUILD)/unit/$$unit.f,bci_$${unit}_tb,1,$$options) > $(BUILD)/unit/$$unit.log 2>&1; \
	  status=$$?; tail -1 $(BUILD)/unit/$$unit.log; \
	  grep -q '^PASS\|passed, 0 failed' $(BUILD)/unit/$$unit.log && [ $$status -eq 0 ] || exit 1; \
	done

# Synthesis
synth: synth-slice synth-top
synth-slice: $(BUILD)/bci_slice/synth/bci_slice.v
synth-top: $(BUILD)/goldeye_bci/synth/goldeye_bci.v

$(BUILD)/bci_slice/synth/bci_slice.v: $(BUILD)/bci_slice/synth/inputs.sha256 | $(PLATFORM_STAMP)
	$(call synthesize,bci_slice,$(SLICE_UNITS),leak_price=0.04 resets=rst_n \
	  macro_libs=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
	  macro_lefs=$(PLATFORM_DIR)/lef/fakeram_256x64.lef)

# The top times its slices by their Liberty once the slice has views, else by guessed port times
SLICE_VIEW := $(wildcard $(BUILD)/bci_slice/final/views/bci_slice_slow.lib)

$(BUILD)/goldeye_bci/synth/goldeye_bci.v: $(BUILD)/goldeye_bci/synth/inputs.sha256 $(SLICE_VIEW) \
  | $(PLATFORM_STAMP)
	$(call synthesize,goldeye_bci,$(TOP_UNITS),leak_price=0.04 blackbox=bci_slice \
	  $(if $(SLICE_VIEW),macro_libs=$(SLICE_VIEW)))

# Layout stages and the spare-cell reports
include flow/layout.mk

# The top's GDS takes in the slice's, which flow/layout.mk names only after it has made its rules
$(BUILD)/goldeye_bci/final/goldeye_bci.gds: $(BUILD)/bci_slice/final/bci_slice.gds
include flow/spares.mk
include flow/metal.mk
include flow/masks.mk
include flow/views.mk
include flow/clock.mk
include flow/scan_enable.mk

# Functional ECO stage on the routed top, kept for the block's next functional change
# ECO_PATCHES names that change's patches to rtl/ and tb/, which are applied to copies in
# $(BUILD)/eco/src, and ECO_NEW_FILES the RTL files that they add (as rtl/...). The stage starts from
# ECO_START_DB (flow/eco.mk), by default this checkout's routed top. With no patch it finds no
# changed register and writes an empty edit list.
ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCHES ?=
ECO_NEW_FILES ?=
ECO_TOP_UNITS ?= $(TOP_UNITS)
RTL_goldeye_bci_eco := $(foreach file,$(RTL_goldeye_bci),$(if $(filter rtl/lib/bci_clock_gate.sv,$(file)),$(file),$(ECO_SOURCE)/$(file))) \
  $(addprefix $(ECO_SOURCE)/,$(ECO_NEW_FILES))

.PHONY: eco-source eco-synth

eco-source: $(ECO_SOURCE)/stamp.sha256

$(ECO_SOURCE)/stamp.sha256: FORCE
	@mkdir -p $(ECO_SOURCE)
	@{ sha256sum $(ECO_PATCHES) $$(find rtl tb -type f | sort); echo 'ECO_PATCHES=$(ECO_PATCHES)'; } > $(ECO_SOURCE)/stamp.new
	@if cmp -s $(ECO_SOURCE)/stamp.new $@; then rm $(ECO_SOURCE)/stamp.new; else \
	  echo "eco: applying '$(ECO_PATCHES)' to copies of rtl and tb in $(ECO_SOURCE)"; \
	  rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb && cp -r rtl tb $(ECO_SOURCE)/ && \
	  for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCE) -p1 < $$patch || exit 1; done && \
	  mv $(ECO_SOURCE)/stamp.new $@; fi

eco-synth: $(ECO)/synth/goldeye_bci.v

$(ECO)/synth/inputs.sha256: $(ECO_SOURCE)/stamp.sha256 FORCE | $(PLATFORM_STAMP)
	@mkdir -p $(@D)
	@printf '%s\n' $(call synthesis_files,goldeye_bci_eco) \
	  > $(@D)/files.f
	@sha256sum $$(cat $(@D)/files.f) $(@D)/files.f \
	  flow/constraints/goldeye_bci.sdc tools/synth.tcl tools/eco.mk $(PLATFORM_STAMP) \
	  $(BUILD)/bci_slice/final/views/bci_slice_slow.lib > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/synth/goldeye_bci.v: $(ECO)/synth/inputs.sha256 | $(PLATFORM_STAMP)
	$(call synthesize_into,goldeye_bci,$(ECO)/synth,$(ECO_TOP_UNITS),leak_price=0.04 \
	  blackbox=bci_slice macro_libs=$(BUILD)/bci_slice/final/views/bci_slice_slow.lib)

# Equivalence of the top's routed netlist with its RTL, and of the ECO's with the patched RTL
.PHONY: equiv-top equiv-eco equiv-top-run
TOP_NETLIST_EQUIV ?= $(BUILD)/goldeye_bci/final/goldeye_bci.v
equiv-top:
	$(call top_equivalence,goldeye_bci,$(TOP_NETLIST_EQUIV),$(BUILD)/goldeye_bci/synth/stages,$(realpath $(BUILD))/equiv_top)

equiv-eco: eco-source
	$(call top_equivalence,goldeye_bci_eco,$(ECO)/goldeye_bci/final/goldeye_bci.v,$(ECO)/synth/stages,$(realpath $(BUILD))/eco/equiv)

equiv-top-run:
	$(call top_equivalence,$(EQUIV_DESIGN),$(EQUIV_NETLIST),$(EQUIV_STAGES),$(EQUIV_DIR))

# STATUS against the result pieces still owed, seen inside the block in the bench's runs: bit 2
# must never read zero while a piece is owed
.PHONY: status-probe
status-probe:
	scripts/status_probe.sh --out $(BUILD)/status_probe/rtl --expect-bit2

# Checks of an ECO's top beside the slice, as the base's targets make them
.PHONY: eco-scan-shift eco-scan-boundary
eco-scan-shift: $(PLATFORM_STAMP)
	scripts/scan_shift.sh --out $(ECO)/scan/goldeye_bci goldeye_bci $(ECO)/goldeye_bci/final/goldeye_bci.v \
	  $(SLICE_NETLIST)

eco-scan-boundary:
	scripts/scan_boundary.sh $(ECO) --reports $(ECO)/checks/scan_boundary

# Unit test of the request tracker on each fault of tests/cases/status, each of which it must fail
.PHONY: unit-test-faults
UNIT_FAULTS := $(BUILD)/unit/faults

unit-test-faults:
	@for fault in tests/cases/status/*.patch; do \
	  name=$$(basename $$fault .patch); folder=$(UNIT_FAULTS)/$$name; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/ && \
	  patch -s -d $$folder -p1 < $$fault || exit 1; \
	  printf '%s\n' tests/unit/bci_request_tracker_tb.sv $$folder/rtl/top/bci_request_tracker.sv > $$folder/files.f; \
	  $(call simulate,$$folder/files.f,bci_request_tracker_tb,1,) > $$folder/run.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && ! grep -q '^PASS' $$folder/run.log; then \
	    echo "unit test fault $$name: caught, $$(grep -c ERROR $$folder/run.log) errors"; \
	  else echo "unit test fault $$name: NOT caught"; exit 1; fi; \
	done

# Picture of an ECO's top, its added cells and flops in red
.PHONY: eco-picture
ECO_MARK ?= ^eco_

eco-picture:
	@echo "layout: picture of the ECO's top in $(BUILD)/pictures/goldeye_bci_eco.png, log in $(BUILD)/pictures/goldeye_bci_eco.log"
	@mkdir -p $(BUILD)/pictures
	@$(PYTHON_EXE) scripts/gds_picture.py --gds $(ECO)/goldeye_bci/final/goldeye_bci.gds --lef $(bci_slice_LEFS) \
	  --top goldeye_bci --def $(ECO)/goldeye_bci/final/goldeye_bci.def --mark '$(ECO_MARK)' \
	  --output $(BUILD)/pictures/goldeye_bci_eco.png --width 800 \
	  > $(BUILD)/pictures/goldeye_bci_eco.log 2>&1 || { tail -5 $(BUILD)/pictures/goldeye_bci_eco.log; exit 1; }
	@tail -2 $(BUILD)/pictures/goldeye_bci_eco.log

include flow/eco.mk

# Equivalence
# The slice is proved with every clock gate taken as the kit cell that synthesis maps it to, and
# that cell is proved against the latch-and-AND model of the RTL on its own. The full slice did not
# give an answer against the latch model within 20 minutes.
NETLIST ?= $(BUILD)/bci_slice/synth/bci_slice.v

equiv-clock-gate: $(PLATFORM_STAMP)
	$(call clock_gate_equivalence,$(realpath $(BUILD))/equiv_clock_gate)

equiv-slice: equiv-clock-gate $(BUILD)/bci_slice/synth/bci_slice.v
	$(call equivalence,bci_slice,$(abspath $(NETLIST)),clk,$(realpath $(BUILD))/bci_slice/equiv)

# Slice RTL against release 1.0's, clock gates as enables
RELEASE_COMMIT ?= 61354b38e798ebc70ab5c9cb0607f82628db774f
RELEASE_FILES ?=
equiv-release: equiv-clock-gate
	$(call release_equivalence,$(RELEASE_COMMIT),$(realpath $(BUILD))/equiv_release$(if $(RELEASE_FILES),_parts),$(RELEASE_FILES))

equiv-release-banks: equiv-clock-gate
	$(call release_bank_equivalence,$(RELEASE_COMMIT),$(realpath $(BUILD))/equiv_release_banks)

equiv-release-control: equiv-clock-gate
	$(call release_control_equivalence,$(RELEASE_COMMIT),$(realpath $(BUILD))/equiv_release_control)

# Barycentric unit against release 1.0's by sequential equivalence, gates as enables
# The equivalence tool gave no answer on the unit's gated datapath, so the open tools stand in.
equiv-sequential:
	scripts/equiv_sequential.sh --unit bci_barycentric_unit --release $(RELEASE_COMMIT)

# Fail the same check on a back window that ends two cycles early
SEQUENTIAL_FAULT = $(BUILD)/equiv_sequential/narrow_back
equiv-sequential-fault:
	rm -rf $(SEQUENTIAL_FAULT) && mkdir -p $(SEQUENTIAL_FAULT) && cp -r rtl $(SEQUENTIAL_FAULT)/rtl
	patch -s -d $(SEQUENTIAL_FAULT) -p1 < tests/cases/equivalence/narrow_back_window.patch
	scripts/equiv_sequential.sh --rtl $(SEQUENTIAL_FAULT)/rtl --out $(SEQUENTIAL_FAULT)/run \
	  --release $(RELEASE_COMMIT) > $(SEQUENTIAL_FAULT)/run.out 2>&1; status=$$?; \
	  cat $(SEQUENTIAL_FAULT)/run.out; test $$status -ne 0 && grep -q ': NOT EQUIVALENT (' $(SEQUENTIAL_FAULT)/run.out

# Whole slice against release 1.0's, about 30 minutes and 9 GB
equiv-sequential-slice:
	scripts/equiv_sequential.sh --unit bci_slice --release $(RELEASE_COMMIT) --budget 2400

# Fail the slice check on bank 0's gate enabled by reads alone
SLICE_FAULT = $(BUILD)/equiv_sequential/bank_gate_read_only
equiv-sequential-slice-fault:
	rm -rf $(SLICE_FAULT) && mkdir -p $(SLICE_FAULT) && cp -r rtl $(SLICE_FAULT)/rtl
	patch -s -d $(SLICE_FAULT) -p1 < tests/cases/equivalence/bank_gate_read_only.patch
	scripts/equiv_sequential.sh --unit bci_slice --rtl $(SLICE_FAULT)/rtl --out $(SLICE_FAULT)/run \
	  --release $(RELEASE_COMMIT) --budget 2400 > $(SLICE_FAULT)/run.out 2>&1; status=$$?; \
	  cat $(SLICE_FAULT)/run.out; test $$status -ne 0 && grep -q ': NOT EQUIVALENT (' $(SLICE_FAULT)/run.out

# Withdrawn SRAM shape
check-shape: $(PLATFORM_STAMP)
	@scripts/check_withdrawn_shape.sh

# Sign-off constraint checks
SLICE_EARLY ?= $(firstword $(wildcard $(BUILD)/bci_slice/3_place_global.def) \
  $(BUILD)/bci_slice/synth/bci_slice.v)

signoff-early: signoff-early-slice signoff-early-top

signoff-early-slice: $(SLICE_EARLY)
	signoff run signoff/bci_slice.toml --early $(SLICE_EARLY)

signoff-early-top: $(BUILD)/goldeye_bci/synth/goldeye_bci.v
	signoff run signoff/goldeye_bci.toml --early $(BUILD)/goldeye_bci/synth/goldeye_bci.v

lock:
	signoff lock

# Scan shift through every chain of the routed netlists
SLICE_NETLIST ?= $(BUILD)/bci_slice/final/bci_slice.v
TOP_NETLIST ?= $(BUILD)/goldeye_bci/final/goldeye_bci.v

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(PLATFORM_STAMP)
	scripts/scan_shift.sh bci_slice $(SLICE_NETLIST)
	scripts/scan_shift.sh --faults bci_slice $(SLICE_NETLIST)

scan-shift-top: $(PLATFORM_STAMP)
	scripts/scan_shift.sh goldeye_bci $(TOP_NETLIST) $(SLICE_NETLIST)

# Scan pins across the slice boundary, from the top's final netlist and the slice views
scan-boundary:
	scripts/scan_boundary.sh $(BUILD)

# Surviving mutants: the proof of the equivalent one, and the reach check of the store's newest match
MUTANT_VIEW := tests/cases/mutants/bci_fp32_add_transparent_stage.patch

mutant-proofs: $(PLATFORM_STAMP)
	$(call mutant_proof,$(MUTANT_VIEW),bci_slice,bci_fp32_add,tests/cases/mutants/bci_slice_adder_overflow.patch,$(BUILD)/mutant_proofs/adder_overflow)
	$(call mutant_proof,$(MUTANT_VIEW),bci_slice,bci_fp32_add,tests/cases/mutants/bci_slice_adder_hidden_bit.patch,$(BUILD)/mutant_proofs/adder_hidden_bit,--expect-difference)

mutant-store-reach:
	tools/mutant_store_reach.sh $(BUILD)/mutant_store_reach

# Cells of each level's final layout by purpose
# Power by unit and class from the sign-off power check of each level, and the RTL's register classes
power-breakdown:
	python3 scripts/power_breakdown.py $(BUILD)/signoff/bci_slice
	python3 scripts/power_breakdown.py $(BUILD)/signoff/goldeye_bci
	scripts/register_classes.sh bci_slice $(BUILD)/register_classes

cell-breakdown:
	scripts/cell_breakdown.sh --netlist $(BUILD)/bci_slice/synth/bci_slice.v \
	  $(BUILD)/bci_slice/final/bci_slice.def
	scripts/cell_breakdown.sh --netlist $(BUILD)/goldeye_bci/synth/goldeye_bci.v \
	  $(BUILD)/goldeye_bci/final/goldeye_bci.def

# Flat timing across both levels, clock insertion, port register skew and clock pin slew, read
# from the sign-off runs' final netlists and parasitics, in FLAT_TIMING_JOBS sessions at a time
FLAT_TIMING_JOBS ?= 3
flat-timing:
	scripts/flat_timing.sh --jobs $(FLAT_TIMING_JOBS)

# SLVT share of each level and the static drops of both levels added per rail
check-levels:
	python3 scripts/check_levels.py

# Supply feed points of the top for sign-off's drop analysis, from its final DEF
bump-sources: $(BUILD)/goldeye_bci/final/goldeye_bci.def
	python3 scripts/bump_sources.py $< signoff/goldeye_bci.bumps.toml --width 543.24 --height 271.62

# Hand-off package of each level, with its manifest and checksums
package: final
	scripts/package.sh $(BUILD) $(BUILD)/package

# Read the top's package back in fresh sessions and compare with the sign-off run
package-readback:
	scripts/package_readback.sh $(BUILD)/package/goldeye_bci $(PLATFORM_DIR) \
	  --signoff $(BUILD)/signoff/goldeye_bci/report.json

# Sign-off of both levels from a clean checkout, and the project's own checks
signoff:
	scripts/run_signoff.sh

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/bci_slice $(BUILD)/goldeye_bci

FORCE:
