# Goldeye-BCI layout stages

LAYOUT_THREADS := 4
OPENROAD ?= openroad
CONVERT ?= convert
LAYOUT_LEVELS := bci_slice goldeye_bci

# Views of each level
bci_slice_NETLIST := $(BUILD)/bci_slice/synth/bci_slice.v
bci_slice_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
bci_slice_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
goldeye_bci_NETLIST := $(BUILD)/goldeye_bci/synth/goldeye_bci.v
goldeye_bci_LEFS := $(BUILD)/bci_slice/final/bci_slice.lef
goldeye_bci_LIBS := $(BUILD)/bci_slice/final/views/bci_slice_slow.lib

# Floorplan settings
bci_slice_CORE_UTILIZATION := 53
goldeye_bci_CORE_UTILIZATION :=

# Routing layers
bci_slice_MIN_ROUTING_LAYER := M2
bci_slice_MAX_ROUTING_LAYER := M6
goldeye_bci_MIN_ROUTING_LAYER := M2
goldeye_bci_MAX_ROUTING_LAYER := M7

# Placement settings
bci_slice_PLACE_DENSITY := 0.65
goldeye_bci_PLACE_DENSITY := 0.60

# Repair margins after the tree, in ps
# The top repairs hold before routing to no margin and tops it up to ECO_HOLD_MARGIN on the
# routed layout. Before routing its tree came out 13 to 16% later than routed and its register
# spread up to 2.7 times wider (run r27), and hold repaired there to 10 ps bought 506 more
# buffers for skew that the routed tree does not have. Hold repaired after routing alone left
# request inputs that are short of setup as well unmended in 9 of 17 trials.
SETUP_SLACK_MARGIN := 10
bci_slice_HOLD_SLACK_MARGIN := 10
goldeye_bci_HOLD_SLACK_MARGIN := 0
ECO_HOLD_MARGIN := 5

# Setup margin of the shift mode's repair on the routed layout, in ps, or empty for none
# The functional mode holds scan_en at 0, so only this repair times the scan enable's net. The
# flow's shift constraints count the port setup margin into the scan enable's budget as well.
bci_slice_ECO_SHIFT_MARGIN :=
goldeye_bci_ECO_SHIFT_MARGIN := 10

# Partition instances whose clock pin's leaf buffer the repair on the routed layout changes to
# ECO_LATE_LEAF_CELL, to bring their registers into the window of the top's clock arrivals
# Sign-off's extraction put u_slice1's and u_slice5's registers 20.3 and 20.4 ps ahead of the
# reference at FF, against 11.6 to 13.4 ps for the other slices, and 16 of them beyond the window
# of 12 ps ahead within 14 ps (run r33). The flow's own extraction shows their clock pins only
# 3 ps ahead of the others, so the flow cannot find them by itself.
bci_slice_ECO_LATE_LEAVES :=
bci_slice_ECO_LATE_LEAF_CELL :=
goldeye_bci_ECO_LATE_LEAVES := u_slice1 u_slice5
goldeye_bci_ECO_LATE_LEAF_CELL := BUFx4f_ASAP7_75t_L

# Hold margin of the input ports' paths on the routed layout beyond ECO_HOLD_MARGIN, in ps, or
# empty for none
# The flow picks the port budgets' reference register with both corners loaded, and sign-off with
# the fast corner alone. vary1_valid's path into the request skid buffer's spare valid register
# read 5.1 ps of hold slack in the flow and 0.5 ps over the 8 ps port goal at sign-off (run r33),
# and 0.4 ps under it once the later leaves above had moved sign-off's reference register (a
# scratch layout of run r34).
bci_slice_ECO_PORT_HOLD_EXTRA :=
goldeye_bci_ECO_PORT_HOLD_EXTRA := 4

# Port margins of each level, in ps, on top of the repair margins
# The top's port goals are +25 ps of setup at SS and +8 ps of hold at FF at sign-off. The flow
# repairs setup to +10 ps, which read +0.3 ps at sign-off in runs r18 and r19, and hold on the
# routed top to +5 ps, which read +4.4 ps in run r21 on request inputs into the skid buffers.
bci_slice_PORT_SETUP_MARGIN :=
bci_slice_PORT_HOLD_MARGIN :=
goldeye_bci_PORT_SETUP_MARGIN := 20
goldeye_bci_PORT_HOLD_MARGIN := 8

# Lead of the top's skid buffer data registers over the rest of its tree, in ps at SS, with the reach
# and wire cost of the nets that their clock gates may move to on the tree's estimate, and the
# buffer that takes up a lead beyond the aim in front of a gate on the routed tree
bci_slice_PORT_GATE_LEAD :=
bci_slice_PORT_GATE_REACH :=
bci_slice_PORT_GATE_WIRE :=
bci_slice_PORT_GATE_CELL :=
goldeye_bci_PORT_GATE_LEAD := 30
goldeye_bci_PORT_GATE_REACH := 60
goldeye_bci_PORT_GATE_WIRE := 0.3
goldeye_bci_PORT_GATE_CELL := BUFx2_ASAP7_75t_L

# Second clock of each level whose tree is delayed, by a chain of DELAYED_CLOCK_CELL at its root,
# to the mean arrival of clk at the registers that DELAYED_CLOCK_TARGET matches, plus
# DELAYED_CLOCK_LAG ps at SS
bci_slice_DELAYED_CLOCK :=
bci_slice_DELAYED_CLOCK_TARGET :=
bci_slice_DELAYED_CLOCK_CELL :=
bci_slice_DELAYED_CLOCK_LAG :=
goldeye_bci_DELAYED_CLOCK := reg_clk
goldeye_bci_DELAYED_CLOCK_TARGET := u_registers/u_clk_registers*
goldeye_bci_DELAYED_CLOCK_CELL := BUFx4_ASAP7_75t_L
goldeye_bci_DELAYED_CLOCK_LAG := 0

# Planned clock trunk of each level, in flow/cts, or empty for the tree builder's own
# The top's planned trunk lost to the tree builder's tree (run r09), so neither level uses one.
bci_slice_CLOCK_TRUNK :=
goldeye_bci_CLOCK_TRUNK :=

# Scan chain order of each level: by place alone, or by clock branch and then place
bci_slice_SCAN_ORDER := branch
goldeye_bci_SCAN_ORDER := place

# Scan chains of each clock
bci_slice_SCAN_CHAINS := clk:0,1
goldeye_bci_SCAN_CHAINS := clk:16,17,18 reg_clk:19

# Stage scripts and what each reads besides the last stage's database
FLOOR_SCRIPTS = flow/place/floorplan.tcl flow/place/views.tcl flow/floorplan/$(1).tcl \
  flow/scan/insert_scan.tcl flow/pdn/$(1).tcl flow/place/spares.tcl flow/place/spare_plan.tcl
GLOBAL_SCRIPTS = flow/place/global_place.tcl flow/place/views.tcl flow/scan/stitch_scan.tcl \
  flow/place/flow_checks.tcl flow/place/port_report.tcl
REPAIR_SCRIPTS = flow/place/repair.tcl flow/place/views.tcl
DETAIL_SCRIPTS = flow/place/detail_place.tcl flow/place/views.tcl flow/place/port_report.tcl
CTS_SCRIPTS = flow/cts/clock_tree.tcl flow/cts/corners.tcl flow/cts/top_trunk.tcl flow/place/port_report.tcl
GRT_SCRIPTS = flow/route/global_route.tcl flow/cts/corners.tcl
ROUTE_SCRIPTS = flow/route/detail_route.tcl flow/cts/corners.tcl
ECO_SCRIPTS = flow/route/eco.tcl flow/cts/corners.tcl
FINAL_SCRIPTS = flow/route/finish.tcl flow/cts/corners.tcl flow/place/port_report.tcl

layout_settings = $(foreach name,NETLIST LEFS LIBS CORE_UTILIZATION MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER PLACE_DENSITY SCAN_CHAINS SCAN_ORDER PORT_SETUP_MARGIN PORT_HOLD_MARGIN,'$(name)=$($(1)_$(name))')
late_settings = $(call layout_settings,$(1)) 'CTS_ARGS=$($(1)_CTS_ARGS)' \
  'CLOCK_TRUNK=$($(1)_CLOCK_TRUNK)' 'PORT_GATE_LEAD=$($(1)_PORT_GATE_LEAD)' \
  'PORT_GATE_REACH=$($(1)_PORT_GATE_REACH)' 'PORT_GATE_WIRE=$($(1)_PORT_GATE_WIRE)' \
  'PORT_GATE_CELL=$($(1)_PORT_GATE_CELL)' 'ECO_SHIFT_MARGIN=$($(1)_ECO_SHIFT_MARGIN)' \
  'ECO_LATE_LEAVES=$($(1)_ECO_LATE_LEAVES)' 'ECO_LATE_LEAF_CELL=$($(1)_ECO_LATE_LEAF_CELL)' \
  'ECO_PORT_HOLD_EXTRA=$($(1)_ECO_PORT_HOLD_EXTRA)' \
  'DELAYED_CLOCK=$($(1)_DELAYED_CLOCK)' 'DELAYED_CLOCK_TARGET=$($(1)_DELAYED_CLOCK_TARGET)' \
  'DELAYED_CLOCK_CELL=$($(1)_DELAYED_CLOCK_CELL)' 'DELAYED_CLOCK_LAG=$($(1)_DELAYED_CLOCK_LAG)' \
  'SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN)' 'HOLD_SLACK_MARGIN=$($(1)_HOLD_SLACK_MARGIN)' \
  'ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)'

layout_env = DESIGN_NAME=$(1) PLATFORM_DIR=$(PLATFORM_DIR) PLACE_SITE=asap7sc7p5t \
  SYNTH_NETLIST_FILES='$($(1)_NETLIST)' SDC_FILE=flow/constraints/$(1).sdc \
  ADDITIONAL_LEFS='$($(1)_LEFS)' ADDITIONAL_LIBS='$($(1)_LIBS)' \
  CORE_UTILIZATION='$($(1)_CORE_UTILIZATION)' \
  MIN_ROUTING_LAYER=$($(1)_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$($(1)_MAX_ROUTING_LAYER) \
  PLACE_DENSITY=$($(1)_PLACE_DENSITY) SCAN_CHAINS='$($(1)_SCAN_CHAINS)' SCAN_ORDER=$($(1)_SCAN_ORDER) \
  PORT_SETUP_MARGIN='$($(1)_PORT_SETUP_MARGIN)' PORT_HOLD_MARGIN='$($(1)_PORT_HOLD_MARGIN)' \
  CTS_ARGS='$($(1)_CTS_ARGS)' CLOCK_TRUNK='$($(1)_CLOCK_TRUNK)' PORT_GATE_LEAD='$($(1)_PORT_GATE_LEAD)' \
  PORT_GATE_REACH='$($(1)_PORT_GATE_REACH)' PORT_GATE_WIRE='$($(1)_PORT_GATE_WIRE)' \
  PORT_GATE_CELL='$($(1)_PORT_GATE_CELL)' ECO_SHIFT_MARGIN='$($(1)_ECO_SHIFT_MARGIN)' \
  ECO_LATE_LEAVES='$($(1)_ECO_LATE_LEAVES)' ECO_LATE_LEAF_CELL='$($(1)_ECO_LATE_LEAF_CELL)' \
  ECO_PORT_HOLD_EXTRA='$($(1)_ECO_PORT_HOLD_EXTRA)' \
  DELAYED_CLOCK='$($(1)_DELAYED_CLOCK)' DELAYED_CLOCK_TARGET='$($(1)_DELAYED_CLOCK_TARGET)' \
  DELAYED_CLOCK_CELL='$($(1)_DELAYED_CLOCK_CELL)' DELAYED_CLOCK_LAG='$($(1)_DELAYED_CLOCK_LAG)' \
  REPAIR_SETTINGS_TCL=$(REPAIR_SETTINGS_TCL) \
  SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN) \
  HOLD_SLACK_MARGIN=$($(1)_HOLD_SLACK_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports SIGNOFF_MODE=func \
  SLICE_POWER=$$(awk '/^Total power/ {print $$4; exit}' $(BUILD)/bci_slice/logs/ir_drop.log 2>/dev/null)

# Write a stage's input sums, touching the file only when they change: level, stage, inputs
define layout_stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@{ sha256sum $(3) flow/constraints/$(1).sdc flow/layout.mk $(REPAIR_SETTINGS_TCL) $(PLATFORM_STAMP); \
	  printf '%s\n' $(call layout_settings,$(1)); } > $(BUILD)/$(1)/$(2).sha256.new
	@if cmp -s $(BUILD)/$(1)/$(2).sha256.new $(BUILD)/$(1)/$(2).sha256; \
	  then rm $(BUILD)/$(1)/$(2).sha256.new; \
	  else mv $(BUILD)/$(1)/$(2).sha256.new $(BUILD)/$(1)/$(2).sha256; fi
endef

# The same for the stages after placement, which also take the tree and repair settings
define late_stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@{ sha256sum $(3) flow/constraints/$(1).sdc flow/layout.mk $(REPAIR_SETTINGS_TCL) $(PLATFORM_STAMP); \
	  printf '%s\n' $(call late_settings,$(1)); } > $(BUILD)/$(1)/$(2).sha256.new
	@if cmp -s $(BUILD)/$(1)/$(2).sha256.new $(BUILD)/$(1)/$(2).sha256; \
	  then rm $(BUILD)/$(1)/$(2).sha256.new; \
	  else mv $(BUILD)/$(1)/$(2).sha256.new $(BUILD)/$(1)/$(2).sha256; fi
endef

# Run one stage script and show its own progress lines: level, stage, script
define layout_run
	@echo "layout: $(1) $(2), log in $(BUILD)/$(1)/logs/$(2).log"
	@$(call layout_env,$(1)) $(PNR) -log $(BUILD)/$(1)/logs/$(2).log $(3) > /dev/null 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -E '^(slice floorplan|top floorplan|insert_scan|stitch_scan|spares|placed|ports|clock_tree|global_route|detail_route|finish):' \
	  $(BUILD)/$(1)/logs/$(2).log || true
endef

# The same with more threads, for detailed routing: level, stage, script
define layout_run_wide
	@echo "layout: $(1) $(2), log in $(BUILD)/$(1)/logs/$(2).log"
	@$(call layout_env,$(1)) $(PNR_WIDE) -log $(BUILD)/$(1)/logs/$(2).log $(3) > /dev/null 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -E '^(detail_route|eco):' $(BUILD)/$(1)/logs/$(2).log || true
endef

# Stages of one level: level
define layout_rules
$(BUILD)/$(1)/2_floorplan.sha256: $$($(1)_NETLIST) FORCE | $(PLATFORM_STAMP)
	$$(call layout_stamp,$(1),2_floorplan,$$(call FLOOR_SCRIPTS,$(1)) $$($(1)_NETLIST) $$($(1)_LEFS) $$($(1)_LIBS))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.sha256
	$$(call layout_run,$(1),2_floorplan,flow/place/floorplan.tcl)

$(BUILD)/$(1)/3_place_global.sha256: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call layout_stamp,$(1),3_place_global,$$(GLOBAL_SCRIPTS) $(BUILD)/$(1)/2_floorplan.odb)

$(BUILD)/$(1)/3_place_global.odb: $(BUILD)/$(1)/3_place_global.sha256
	$$(call layout_run,$(1),3_place_global,flow/place/global_place.tcl)

$(BUILD)/$(1)/3_place_repair.sha256: $(BUILD)/$(1)/3_place_global.odb FORCE
	$$(call layout_stamp,$(1),3_place_repair,$$(REPAIR_SCRIPTS) $(BUILD)/$(1)/3_place_global.odb)

$(BUILD)/$(1)/3_place_repair.odb: $(BUILD)/$(1)/3_place_repair.sha256
	$$(call layout_run,$(1),3_place_repair,flow/place/repair.tcl)

$(BUILD)/$(1)/3_place_detail.sha256: $(BUILD)/$(1)/3_place_repair.odb FORCE
	$$(call layout_stamp,$(1),3_place_detail,$$(DETAIL_SCRIPTS) $(BUILD)/$(1)/3_place_repair.odb)

$(BUILD)/$(1)/3_place_detail.odb: $(BUILD)/$(1)/3_place_detail.sha256
	$$(call layout_run,$(1),3_place_detail,flow/place/detail_place.tcl)

$(BUILD)/$(1)/4_cts.sha256: $(BUILD)/$(1)/3_place_detail.odb FORCE
	$$(call late_stamp,$(1),4_cts,$$(CTS_SCRIPTS) $(BUILD)/$(1)/3_place_detail.odb $$($(1)_LIBS))

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/4_cts.sha256
	$$(call layout_run,$(1),4_cts,flow/cts/clock_tree.tcl)

$(BUILD)/$(1)/5_1_grt.sha256: $(BUILD)/$(1)/4_cts.odb FORCE
	$$(call late_stamp,$(1),5_1_grt,$$(GRT_SCRIPTS) $(BUILD)/$(1)/4_cts.odb)

$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/5_1_grt.sha256
	$$(call layout_run,$(1),5_1_grt,flow/route/global_route.tcl)

$(BUILD)/$(1)/5_2_route.sha256: $(BUILD)/$(1)/5_1_grt.odb FORCE
	$$(call late_stamp,$(1),5_2_route,$$(ROUTE_SCRIPTS) $(BUILD)/$(1)/5_1_grt.odb)

$(BUILD)/$(1)/5_2_route.odb: $(BUILD)/$(1)/5_2_route.sha256
	$$(call layout_run_wide,$(1),5_2_route,flow/route/detail_route.tcl)

$(BUILD)/$(1)/5_3_eco.sha256: $(BUILD)/$(1)/5_2_route.odb FORCE
	$$(call late_stamp,$(1),5_3_eco,$$(ECO_SCRIPTS) $(BUILD)/$(1)/5_2_route.odb)

$(BUILD)/$(1)/5_3_eco.odb: $(BUILD)/$(1)/5_3_eco.sha256
	$$(call layout_run_wide,$(1),5_3_eco,flow/route/eco.tcl)

$(BUILD)/$(1)/6_final.sha256: $(BUILD)/$(1)/5_3_eco.odb FORCE
	$$(call late_stamp,$(1),6_final,$$(FINAL_SCRIPTS) $(BUILD)/$(1)/5_3_eco.odb)

$(BUILD)/$(1)/final/$(1).def: $(BUILD)/$(1)/6_final.sha256
	$$(call layout_run,$(1),6_final,flow/route/finish.tcl)

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).def $$($(1)_GDS)
	$$(call merge_gds,$(1))
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_rules,$(level))))

# GDS of a level: the cells' layouts merged into the final DEF
# The technology file names the LEFs relative to the DEF's folder, which the merge reads them from.
# The merge writes the time in every structure, so the GDS is written again with fixed time stamps
# and compared with the merge's, so that a rebuild of the same commit gives the same bytes.
# The cell layouts are listed when the merge runs, since a build from nothing has no kit copy yet
# when make reads this file.
LAYOUT_GDS = $(sort $(wildcard $(PLATFORM_DIR)/gds/*.gds))
bci_slice_GDS = $(LAYOUT_GDS)
goldeye_bci_GDS = $(LAYOUT_GDS) $(BUILD)/bci_slice/final/bci_slice.gds
KLAYOUT ?= klayout
PYTHON_EXE ?= python3

define merge_gds
	@echo "layout: $(1) GDS, log in $(BUILD)/$(1)/logs/6_gds.log"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD)/$(1)/final/$(1).lyt \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  $($(1)_LEFS) --reference-dir $(BUILD)/$(1)/final > $(BUILD)/$(1)/logs/6_gds.log 2>&1
	@GDS_ALLOW_EMPTY="fakeram.*" $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/final/$(1).def \
	  -rd in_files="$($(1)_GDS)" -rd seal_file="" \
	  -rd out_file=$(BUILD)/$(1)/final/$(1).gds -rd tech_file=$(BUILD)/$(1)/final/$(1).lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/$(1)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/6_gds.log; exit 1; }
	@$(PYTHON_EXE) scripts/gds_fixed_stamps.py $(BUILD)/$(1)/final/$(1).gds >> $(BUILD)/$(1)/logs/6_gds.log 2>&1 \
	  || { tail -5 $(BUILD)/$(1)/logs/6_gds.log; exit 1; }
	@grep -iE 'error|warning' $(BUILD)/$(1)/logs/6_gds.log | head -5 || true
endef

# Hand-off views of a routed level, whose rules stand with the sign-off extraction they read
SLICE_FINAL := $(BUILD)/bci_slice/final
VIEW_CORNERS := slow typical fast

# Level targets
.PHONY: floorplan-slice place-global-slice place-slice floorplan-top place-global-top place-top \
  cts-slice route-slice final-slice cts-top route-top final-top final \
  place check-floorplan check-floorplan-slice check-floorplan-top ir-slice ir-top layout-pictures

floorplan-slice: $(BUILD)/bci_slice/2_floorplan.odb
place-global-slice: $(BUILD)/bci_slice/3_place_global.odb
place-slice: $(BUILD)/bci_slice/3_place_detail.odb
floorplan-top: $(BUILD)/goldeye_bci/2_floorplan.odb
place-global-top: $(BUILD)/goldeye_bci/3_place_global.odb
place-top: $(BUILD)/goldeye_bci/3_place_detail.odb
place: place-slice place-top
cts-slice: $(BUILD)/bci_slice/4_cts.odb
route-slice: $(BUILD)/bci_slice/5_2_route.odb
final-slice: $(BUILD)/bci_slice/final/bci_slice.gds $(SLICE_FINAL)/bci_slice.lef
cts-top: $(BUILD)/goldeye_bci/4_cts.odb
route-top: $(BUILD)/goldeye_bci/5_2_route.odb
final-top: $(BUILD)/goldeye_bci/final/goldeye_bci.gds $(BUILD)/goldeye_bci/final/goldeye_bci.lef
final: final-slice final-top

# The top's floorplan reads the routed slice's abstract
$(BUILD)/goldeye_bci/2_floorplan.sha256: $(SLICE_FINAL)/bci_slice.lef

# Floorplan and scan targets of the placed levels
check_env = $(call layout_env,$(1)) PLACED_DEF=$(BUILD)/$(1)/3_place_detail.def \
  STARTING_DEF=$(BUILD)/$(1)/2_1_floorplan.def

# Run the check on one level and show its items: level
define check_floorplan
	@echo "check_floorplan: $(1), log in $(BUILD)/$(1)/logs/check_floorplan.log"
	@$(call check_env,$(1)) $(OPENROAD) -no_splash -exit -log $(BUILD)/$(1)/logs/check_floorplan.log \
	  scripts/check_floorplan.tcl > /dev/null 2>&1; status=$$?; \
	  grep '^check_floorplan:' $(BUILD)/$(1)/logs/check_floorplan.log \
	  || tail -20 $(BUILD)/$(1)/logs/check_floorplan.log; exit $$status
endef

check-floorplan-slice: $(BUILD)/bci_slice/3_place_detail.odb
	$(call check_floorplan,bci_slice)

check-floorplan-top: $(BUILD)/goldeye_bci/3_place_detail.odb
	$(call check_floorplan,goldeye_bci)

check-floorplan: check-floorplan-slice check-floorplan-top

# Static drop of the placed grids
# The top prices each slice at the total power of the slice's own analysis.
ir-slice: $(BUILD)/bci_slice/3_place_detail.odb
	$(call layout_run,bci_slice,ir_drop,flow/pdn/ir_drop.tcl)
	@grep -E '^(Net|Total power|Percentage drop) ' $(BUILD)/bci_slice/logs/ir_drop.log

ir-top: $(BUILD)/goldeye_bci/3_place_detail.odb ir-slice
	$(call layout_run,goldeye_bci,ir_drop,flow/pdn/ir_drop.tcl)
	@grep -E '^(Net|Total power|Percentage drop) ' $(BUILD)/goldeye_bci/logs/ir_drop.log

# Pictures of the routed levels for the README
# The banks are drawn from the SRAM abstract, because the kit has no layout for them.
PYTHON_EXE ?= python3
bci_slice_PICTURE_WIDTH := 560
goldeye_bci_PICTURE_WIDTH := 800

# Spare cells in red, the top's fenced port registers in purple and the router's other cells in
# cyan
bci_slice_PICTURE_MARKS := --mark '^spare_'
goldeye_bci_PICTURE_MARKS := --mark '^spare_' \
  --mark '^u_router/g_port[^.]*\.u_skid\.|^u_router/vary_handle|^u_gather/result_|^u_intake/u_skid\.|^u_steering/u_skid\.' \
  --mark '^u_router/(?!g_port[^.]*\.u_skid\.|vary_handle)'

# Draw one level: level
define layout_picture
	@echo "layout: picture of $(1) in doc/images/$(1).png, log in $(BUILD)/pictures/$(1).log"
	@mkdir -p doc/images $(BUILD)/pictures
	@$(PYTHON_EXE) scripts/gds_picture.py --gds $(BUILD)/$(1)/final/$(1).gds --lef $(bci_slice_LEFS) \
	  --top $(1) --def $(BUILD)/$(1)/final/$(1).def $($(1)_PICTURE_MARKS) \
	  --output $(BUILD)/pictures/$(1).png --width $($(1)_PICTURE_WIDTH) \
	  > $(BUILD)/pictures/$(1).log 2>&1 || { tail -5 $(BUILD)/pictures/$(1).log; exit 1; }
	@tail -1 $(BUILD)/pictures/$(1).log
	@$(CONVERT) $(BUILD)/pictures/$(1).png -dither None -colors 32 -strip doc/images/$(1).png
endef

layout-pictures: $(BUILD)/bci_slice/final/bci_slice.gds $(BUILD)/goldeye_bci/final/goldeye_bci.gds \
  scripts/gds_picture.py $(bci_slice_LEFS)
	$(call layout_picture,bci_slice)
	$(call layout_picture,goldeye_bci)
