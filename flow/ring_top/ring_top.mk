# ring_top build

TOP := build/ring_top
TOP_RTL := rtl/ring_pkg.sv $(filter-out rtl/ring_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_UNITS := ring_wrap_west ring_wrap_east ring_cfg_injector ring_pll_ctrl ring_reset_dist ring_clock_root
TOP_ENV = DESIGN=ring_top BUILD=$(TOP) LIB_CACHE=$(STOP)/lib
PLL_VIEWS := views/fabric_pll/fabric_pll.lef $(wildcard views/fabric_pll/fabric_pll_*.lib)

.PHONY: stop-abstract top-synth top-floorplan top-place top-image top-early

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

# Early abstract of the stop, one session for each corner
ABSTRACT := $(TOP)/abstract
ABSTRACT_SOURCE ?= $(STOP)/3_place.odb

$(ABSTRACT)/abstract.hash: $(ABSTRACT_SOURCE) FORCE
	$(call stamp,$@,$(ABSTRACT_SOURCE) flow/ring_top/abstract.tcl,$(TOOLS))

$(ABSTRACT)/ring_stop.lef: $(ABSTRACT)/abstract.hash $(STOP)/lib/.done $(TOP)/lib/.done
	@mkdir -p $(TOP)/logs
	@for corner in ss tt ff; do \
	  cache=$(STOP)/lib; [ $$corner = tt ] && cache=$(TOP)/lib; \
	  echo "abstract: $$corner from $(ABSTRACT_SOURCE)"; \
	  LIB_CACHE=$$cache CORNER=$$corner ABSTRACT_DIR=$(ABSTRACT) STOP_DB=$(ABSTRACT_SOURCE) \
	    openroad -no_init -exit flow/ring_top/abstract.tcl > $(TOP)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(TOP)/logs/abstract_$$corner.log; exit 1; }; \
	done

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
	$(call stamp,$@,$(TOP_COMMON) flow/ring_top/scan_stitch.tcl flow/ring_top/global_place.tcl,$(TOOLS))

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
