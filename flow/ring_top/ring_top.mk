# ring_top build

TOP_RTL := rtl/ring_pkg.sv $(filter-out rtl/ring_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_UNITS := ring_wrap_west ring_wrap_east ring_cfg_injector ring_pll_ctrl ring_reset_dist ring_clock_root
TOP_ENV = DESIGN=ring_top BUILD=$(TOP) LIB_CACHE=$(STOP)/lib
PLL_VIEWS := views/fabric_pll/fabric_pll.lef $(wildcard views/fabric_pll/fabric_pll_*.lib)

.PHONY: stop-abstract stop-abstract-cts top-synth top-floorplan top-place top-image top-early

# Typical Liberty for the stop's typical view
TYPICAL_LIBS := $(foreach vt,LVT RVT SLVT, \
  asap7sc7p5t_AO_$(vt)_TT_nldm_211120 asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122 \
  asap7sc7p5t_OA_$(vt)_TT_nldm_211120 asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123 \
  asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120)

$(TOP)/lib/.done:
	@mkdir -p $(dir $@)
	@for lib in $(TYPICAL_LIBS); do \
	  if [ -f $(PLATFORM)/lib/NLDM/$$lib.lib.gz ]; then zcat $(PLATFORM)/lib/NLDM/$$lib.lib.gz > $(dir $@)/$$lib.lib; \
	  else cp $(PLATFORM)/lib/NLDM/$$lib.lib $(dir $@)/$$lib.lib; fi; \
	done
	@for macro in $(MACROS); do \
	  sed "s/^library *( *$$macro *)/library($${macro}_tt)/" $(PLATFORM)/lib/NLDM/$$macro.lib > $(dir $@)/$${macro}_tt.lib; \
	done
	@touch $@

# Early abstracts of the stop, one session for each corner
# The placed stop's abstract, with an ideal clock, serves the top up to
# placement. The abstract of the stop after its clock tree has its latency in
# every arc and serves the top's back end until the stop's routed views are
# written. The stop's databases are hashed, never named as prerequisites, so
# that a make of the top does not rebuild the stop's stages in its folder.
ABSTRACT := $(TOP)/abstract
ABSTRACT_SOURCE ?= $(STOP)/3_place.odb
ABSTRACT_CTS := $(TOP)/abstract_cts
ABSTRACT_CTS_SOURCE ?= $(STOP)/4_cts.odb

define write_abstract
	@mkdir -p $(TOP)/logs
	@for corner in ss tt ff; do \
	  cache=$(STOP)/lib; [ $$corner = tt ] && cache=$(TOP)/lib; \
	  echo "abstract: $$corner from $2"; \
	  LIB_CACHE=$$cache CORNER=$$corner ABSTRACT_DIR=$1 STOP_DB=$2 \
	    openroad -no_init -exit flow/ring_top/abstract.tcl > $(TOP)/logs/$(notdir $1)_$$corner.log 2>&1 \
	    || { tail -30 $(TOP)/logs/$(notdir $1)_$$corner.log; exit 1; }; \
	done
endef

$(ABSTRACT)/abstract.hash: FORCE
	$(call stamp,$@,$(ABSTRACT_SOURCE) flow/ring_top/abstract.tcl,$(TOOLS))

$(ABSTRACT)/ring_stop.lef: $(ABSTRACT)/abstract.hash $(STOP)/lib/.done $(TOP)/lib/.done
	$(call write_abstract,$(ABSTRACT),$(ABSTRACT_SOURCE))

$(ABSTRACT_CTS)/abstract.hash: FORCE
	$(call stamp,$@,$(ABSTRACT_CTS_SOURCE) flow/ring_top/abstract.tcl,$(TOOLS))

$(ABSTRACT_CTS)/ring_stop.lef: $(ABSTRACT_CTS)/abstract.hash $(STOP)/lib/.done $(TOP)/lib/.done
	$(call write_abstract,$(ABSTRACT_CTS),$(ABSTRACT_CTS_SOURCE))

# Synthesis of the top's own logic, the stop and the PLL as black boxes
$(TOP)/synth.hash: FORCE
	$(call stamp,$@,$(TOP_RTL) flow/ring_top/synth.tcl views/fabric_pll/fabric_pll_ss.lib,$(TOOLS) $(TOP_UNITS) $(CLOCK_PERIOD))

$(TOP)/1_synth.v: $(TOP)/synth.hash $(STOP)/lib/.done
	@mkdir -p $(TOP)/reports $(TOP)/logs
	$(TOP_ENV) KEEP_UNITS="$(TOP_UNITS)" CLOCK_PERIOD=$(CLOCK_PERIOD) RTL_FILES="$(TOP_RTL)" \
	  yosys -c flow/ring_top/synth.tcl > $(TOP)/logs/1_synth.log 2>&1 || (tail -30 $(TOP)/logs/1_synth.log; false)
	@grep -A10 "design hierarchy" $(TOP)/reports/synth_stat.txt | tail -8

# Floorplan: outline, scan flops, stops, PLL, pins, keep-out, taps and grid
TOP_COMMON := flow/common.tcl flow/ring_top/setup.tcl $(wildcard constraints/ring_top/*.sdc) $(PLL_VIEWS) \
  $(ABSTRACT)/ring_stop.lef $(ABSTRACT)/ring_stop_ss.lib $(ABSTRACT)/ring_stop_ff.lib

$(TOP)/floorplan.hash: $(ABSTRACT)/ring_stop.lef FORCE
	$(call stamp,$@,$(TOP_COMMON) flow/scan_replace.tcl flow/ring_top/floorplan.tcl flow/ring_top/macros.tcl \
	  flow/ring_top/pins.tcl flow/ring_top/keepout.tcl flow/ring_top/pdn.tcl,$(TOOLS))

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.hash $(TOP)/1_synth.v
	$(TOP_ENV) openroad -no_init -exit flow/ring_top/floorplan.tcl > $(TOP)/logs/2_floorplan.log 2>&1 || (tail -30 $(TOP)/logs/2_floorplan.log; false)
	@grep -E "^(floorplan|pdn|keepout):" $(TOP)/logs/2_floorplan.log

# Global placement and scan stitching
$(TOP)/global_place.hash: $(ABSTRACT)/ring_stop.lef FORCE
	$(call stamp,$@,$(TOP_COMMON) flow/scan_stitch.tcl flow/ring_top/scan_reference.tcl flow/scan_enable_tree.tcl flow/ring_top/scan_enable_tree.tcl flow/ring_top/global_place.tcl,$(TOOLS))

$(TOP)/3_1_global_place.odb: $(TOP)/global_place.hash $(TOP)/2_floorplan.odb
	$(TOP_ENV) openroad -no_init -exit flow/ring_top/global_place.tcl > $(TOP)/logs/3_1_global_place.log 2>&1 || (tail -30 $(TOP)/logs/3_1_global_place.log; false)

# Repair and detailed placement
$(TOP)/place.hash: $(ABSTRACT)/ring_stop.lef FORCE
	$(call stamp,$@,$(TOP_COMMON) flow/ring_top/place.tcl,$(TOOLS))

$(TOP)/3_place.odb: $(TOP)/place.hash $(TOP)/3_1_global_place.odb
	$(TOP_ENV) openroad -no_init -exit flow/ring_top/place.tcl > $(TOP)/logs/3_place.log 2>&1 || (tail -30 $(TOP)/logs/3_place.log; false)
	@head -3 $(TOP)/reports/place_timing.rpt

# Layout picture of the placed top, cells coloured by unit
$(TOP)/image.hash: FORCE
	$(call stamp,$@,flow/ring_top/layout_boxes.tcl flow/ring_top/layout_image.py,$(TOOLS))

$(TOP)/3_place.png: $(TOP)/image.hash $(TOP)/3_place.odb
	$(TOP_ENV) IMAGE_DB=$(TOP)/3_place.odb IMAGE_BOXES=$(TOP)/3_place.boxes openroad -no_init -exit flow/ring_top/layout_boxes.tcl
	$(PYTHON_EXE) flow/ring_top/layout_image.py $(TOP)/3_place.boxes $@

stop-abstract: $(ABSTRACT)/ring_stop.lef
stop-abstract-cts: $(ABSTRACT_CTS)/ring_stop.lef
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb $(TOP)/3_place.png
top-image: $(TOP)/3_place.png

# Early sign-off of the top's constraints
# CI judges the synthesized netlist, with the stop's abstract as its views.
# Give TOP_EARLY=$(TOP)/3_place.odb to judge the placed top and its taps.
TOP_EARLY ?= $(TOP)/1_synth.v

top-early: $(TOP_EARLY) $(ABSTRACT)/ring_stop.lef
	@if [ ! -f signoff/ring_top.toml ]; then echo "top-early: signoff/ring_top.toml is missing"; exit 1; fi
	signoff run signoff/ring_top.toml --early $(TOP_EARLY)

# Back end: clock tree, routing, final layout and sign-off
# Every back-end stage runs on the same number of threads, because detailed
# routing differs with the thread count. The stop's routed views replace the
# abstract of the stop after its clock tree as soon as they are written.
.PHONY: top-cts top-grt top-route top-eco top-final top-views top-signoff

TOP_BACK_THREADS := 8
STOP_ROUTED_VIEW_DIR := $(STOP)/views
TOP_STOP_VIEWS ?= $(if $(and $(wildcard $(STOP_ROUTED_VIEW_DIR)/ring_stop_ss.lib),$(wildcard $(STOP_ROUTED_VIEW_DIR)/ring_stop_ff.lib)),$(STOP_ROUTED_VIEW_DIR),$(ABSTRACT_CTS))
TOP_BACK_ENV = $(TOP_ENV) THREADS=$(TOP_BACK_THREADS) STOP_VIEWS=$(TOP_STOP_VIEWS)
TOP_BACK_COMMON := $(TOP_COMMON) $(TOP_STOP_VIEWS)/ring_stop_ss.lib $(TOP_STOP_VIEWS)/ring_stop_ff.lib

# Clock tree, balance to the stops' flops, timing repair and legalization
$(TOP)/cts.hash: $(ABSTRACT)/ring_stop.lef $(TOP_STOP_VIEWS)/ring_stop.lef FORCE
	$(call stamp,$@,$(TOP_BACK_COMMON) flow/clock_leaves.tcl flow/ring_top/cts.tcl,$(TOOLS) $(TOP_BACK_THREADS) $(TOP_STOP_VIEWS))

$(TOP)/4_cts.odb: $(TOP)/cts.hash $(TOP)/3_place.odb
	$(TOP_BACK_ENV) openroad -no_init -exit flow/ring_top/cts.tcl > $(TOP)/logs/4_cts.log 2>&1 || (tail -30 $(TOP)/logs/4_cts.log; false)
	@grep "^cts:" $(TOP)/logs/4_cts.log | tail -6
	@cat $(TOP)/reports/cts_timing.rpt

# Global route, with slew and load repair on its parasitics
$(TOP)/route.hash: $(ABSTRACT)/ring_stop.lef $(TOP_STOP_VIEWS)/ring_stop.lef FORCE
	$(call stamp,$@,$(TOP_BACK_COMMON) flow/ring_top/route.tcl,$(TOOLS) $(TOP_BACK_THREADS) $(TOP_STOP_VIEWS))

$(TOP)/5_1_grt.odb: $(TOP)/route.hash $(TOP)/4_cts.odb
	$(TOP_BACK_ENV) ROUTE_STEP=global openroad -no_init -exit flow/ring_top/route.tcl > $(TOP)/logs/5_1_grt.log 2>&1 || (tail -30 $(TOP)/logs/5_1_grt.log; false)
	@cat $(TOP)/reports/grt_timing.rpt

# Detailed route
$(TOP)/5_route.odb: $(TOP)/5_1_grt.odb
	$(TOP_BACK_ENV) ROUTE_STEP=detail openroad -no_init -exit flow/ring_top/route.tcl > $(TOP)/logs/5_route.log 2>&1 || (tail -30 $(TOP)/logs/5_route.log; false)
	@grep "^route:" $(TOP)/logs/5_route.log

# Timing ECO on extracted parasitics, new and resized cells only
$(TOP)/eco.hash: $(ABSTRACT)/ring_stop.lef $(TOP_STOP_VIEWS)/ring_stop.lef FORCE
	$(call stamp,$@,$(TOP_BACK_COMMON) flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_slew.tcl flow/net_names.tcl flow/ring_top/eco_clock.tcl flow/ring_top/eco_ports.tcl flow/ring_top/port_slack.tcl,$(TOOLS) $(TOP_BACK_THREADS) $(TOP_STOP_VIEWS))

$(TOP)/5_route.spef: $(TOP)/eco.hash $(TOP)/5_route.odb
	$(TOP_BACK_ENV) openroad -no_init -exit flow/extract.tcl > $(TOP)/logs/5_2_extract.log 2>&1 || (tail -30 $(TOP)/logs/5_2_extract.log; false)

$(TOP)/5_3_eco.odb: $(TOP)/eco.hash $(TOP)/5_route.odb $(TOP)/5_route.spef
	$(TOP_BACK_ENV) openroad -no_init -exit flow/eco.tcl > $(TOP)/logs/5_3_eco.log 2>&1 || (tail -30 $(TOP)/logs/5_3_eco.log; false)
	@grep "^eco:" $(TOP)/logs/5_3_eco.log

# Second ECO pass on the first pass's extracted wires
$(TOP)/5_3_eco.spef: $(TOP)/eco.hash $(TOP)/5_3_eco.odb
	$(TOP_BACK_ENV) ECO_PASS=2 openroad -no_init -exit flow/extract.tcl > $(TOP)/logs/5_4_extract.log 2>&1 || (tail -30 $(TOP)/logs/5_4_extract.log; false)

$(TOP)/5_4_eco.odb: $(TOP)/eco.hash $(TOP)/5_3_eco.odb $(TOP)/5_3_eco.spef
	$(TOP_BACK_ENV) ECO_PASS=2 openroad -no_init -exit flow/eco.tcl > $(TOP)/logs/5_4_eco.log 2>&1 || (tail -30 $(TOP)/logs/5_4_eco.log; false)
	@grep "^eco:" $(TOP)/logs/5_4_eco.log

# Third ECO pass in shift mode, for scan enable slew and scan input hold
$(TOP)/5_4_eco.spef: $(TOP)/eco.hash $(TOP)/5_4_eco.odb
	$(TOP_BACK_ENV) ECO_PASS=3 openroad -no_init -exit flow/extract.tcl > $(TOP)/logs/5_5_extract.log 2>&1 || (tail -30 $(TOP)/logs/5_5_extract.log; false)

$(TOP)/5_5_eco.odb: $(TOP)/eco.hash $(TOP)/5_4_eco.odb $(TOP)/5_4_eco.spef
	$(TOP_BACK_ENV) ECO_PASS=3 openroad -no_init -exit flow/eco.tcl > $(TOP)/logs/5_5_eco.log 2>&1 || (tail -30 $(TOP)/logs/5_5_eco.log; false)
	@grep "^eco:" $(TOP)/logs/5_5_eco.log

# Stop tree balance and stop-pin hold on the last pass's wires
# Threshold voltage swaps only, so nothing is routed again.
$(TOP)/balance.hash: $(ABSTRACT)/ring_stop.lef $(TOP_STOP_VIEWS)/ring_stop.lef FORCE
	$(call stamp,$@,$(TOP_BACK_COMMON) flow/ring_top/eco_balance.tcl,$(TOOLS) $(TOP_BACK_THREADS) $(TOP_STOP_VIEWS))

$(TOP)/5_5_eco.spef: $(TOP)/balance.hash $(TOP)/5_5_eco.odb
	$(TOP_BACK_ENV) openroad -no_init -exit flow/ring_top/eco_balance.tcl > $(TOP)/logs/5_6_extract.log 2>&1 || (tail -30 $(TOP)/logs/5_6_extract.log; false)

$(TOP)/5_6_balance.odb: $(TOP)/balance.hash $(TOP)/5_5_eco.odb $(TOP)/5_5_eco.spef
	$(TOP_BACK_ENV) BALANCE_STEP=balance openroad -no_init -exit flow/ring_top/eco_balance.tcl > $(TOP)/logs/5_6_balance.log 2>&1 || (tail -30 $(TOP)/logs/5_6_balance.log; false)
	@grep "^balance:" $(TOP)/logs/5_6_balance.log

# Fill, final database, DEF, netlist, GDS with the stop's, and parasitics
$(TOP)/final.hash: $(ABSTRACT)/ring_stop.lef $(TOP_STOP_VIEWS)/ring_stop.lef FORCE
	$(call stamp,$@,$(TOP_BACK_COMMON) flow/ring_top/final.tcl flow/net_names.tcl flow/ring_top/merge_gds.py $(wildcard $(STOP)/6_final.gds),$(TOOLS) $(TOP_BACK_THREADS))

$(TOP)/6_final.odb: $(TOP)/final.hash $(TOP)/5_6_balance.odb
	$(TOP_BACK_ENV) openroad -no_init -exit flow/ring_top/final.tcl > $(TOP)/logs/6_final.log 2>&1 || (tail -30 $(TOP)/logs/6_final.log; false)
	@grep -h "^final:\|ERROR" $(TOP)/logs/6_final.log $(TOP)/logs/6_gds.log || true
	@cat $(TOP)/reports/final_timing.rpt

$(TOP)/6_final.gds $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb

# Layout picture of the final top
$(TOP)/6_final.png: $(TOP)/image.hash $(TOP)/6_final.odb
	$(TOP_ENV) IMAGE_DB=$(TOP)/6_final.odb IMAGE_BOXES=$(TOP)/6_final.boxes openroad -no_init -exit flow/ring_top/layout_boxes.tcl
	$(PYTHON_EXE) flow/ring_top/layout_image.py $(TOP)/6_final.boxes $@

# Hand-off views: abstract, netlist, parasitics, layout and each mode's constraints
TOP_VIEWS := $(TOP)/views
$(TOP)/views.hash: FORCE
	$(call stamp,$@,$(TOP_BACK_COMMON) flow/ring_top/views.tcl,$(TOOLS) $(TOP_STOP_VIEWS))

$(TOP_VIEWS)/ring_top.lef: $(TOP)/views.hash $(TOP)/6_final.odb
	$(TOP_BACK_ENV) openroad -no_init -exit flow/ring_top/views.tcl > $(TOP)/logs/views.log 2>&1 || (tail -30 $(TOP)/logs/views.log; false)

$(TOP_VIEWS)/ring_top_%.sdc: $(TOP)/views.hash $(TOP)/6_final.odb
	$(TOP_BACK_ENV) VIEW_MODE=$* openroad -no_init -exit flow/ring_top/views.tcl > $(TOP)/logs/views_$*.log 2>&1 || (tail -30 $(TOP)/logs/views_$*.log; false)

top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/5_6_balance.odb
top-final: $(TOP)/6_final.odb $(TOP)/6_final.png
top-views: $(TOP_VIEWS)/ring_top.lef $(TOP_VIEWS)/ring_top_func.sdc $(TOP_VIEWS)/ring_top_shift.sdc

# Sign-off of the top, every check
# The stop's routed views are named in the configuration. Until they exist,
# give TOP_SIGNOFF_VIEWS an abstract of the stop, as an early run that can't pass.
TOP_SIGNOFF_VIEWS ?=
top-signoff: $(TOP)/6_final.odb $(TOP)/1_synth.v
	signoff run signoff/ring_top.toml --out build/signoff/ring_top $(if $(TOP_SIGNOFF_VIEWS),-D stop_views=$(TOP_SIGNOFF_VIEWS))
