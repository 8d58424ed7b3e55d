# Multicast cell ring build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
PLATFORM := $(FLOW_HOME)/platforms/asap7
CLOCK_PERIOD := 888.8

# ABC hangs with a long TMPDIR or a dumb terminal
export TMPDIR := /tmp
ifneq ($(filter-out dumb,$(TERM)),)
export TERM
else
export TERM := xterm
endif

export FLOW_HOME THREADS

.PHONY: all signoff synth floorplan place image ci ci-flow check-flow check-floorplan check-floorplan-bad clean-stop FORCE

all: place

# Stop partition
STOP := build/ring_stop
STOP_RTL := rtl/ring_pkg.sv $(filter-out rtl/ring_pkg.sv,$(sort $(wildcard \
  rtl/ring_stop*.sv rtl/ring_hop*.sv rtl/ring_egress*.sv rtl/ring_ingress*.sv rtl/mem_*.sv rtl/cell_*.sv)))
STOP_UNITS := ring_hop ring_egress ring_ingress ring_stop_ctrl
STOP_ENV = DESIGN=ring_stop BUILD=$(STOP) LIB_CACHE=$(STOP)/lib

# Top level, named here because the stop's views use its typical Liberty
TOP := build/ring_top

# Tool versions, for stamps that want them
# The stop's own stages leave them out, because a make started with another
# PATH then saw other versions and rebuilt every stage.
TOOLS := $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null)

# Record a stage's input hash, rewritten only when it changes
# The checkout is laid anew each session while build/ survives, so stages
# follow the content of their inputs, never their dates.
define stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; echo '$3'; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "inputs of $(notdir $1) changed"; fi
endef

# Kit Liberty, unpacked, with the macros' typical view renamed per corner
KIT_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF, \
  asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120 asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122 \
  asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120 asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123 \
  asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120))
MACROS := fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64

$(STOP)/lib/.done:
	@mkdir -p $(dir $@)
	@for lib in $(KIT_LIBS); do \
	  if [ -f $(PLATFORM)/lib/NLDM/$$lib.lib.gz ]; then zcat $(PLATFORM)/lib/NLDM/$$lib.lib.gz > $(dir $@)/$$lib.lib; \
	  else cp $(PLATFORM)/lib/NLDM/$$lib.lib $(dir $@)/$$lib.lib; fi; \
	done
	@for macro in $(MACROS); do for corner in ss ff; do \
	  sed "s/^library *( *$$macro *)/library($${macro}_$$corner)/" $(PLATFORM)/lib/NLDM/$$macro.lib > $(dir $@)/$${macro}_$$corner.lib; \
	done; done
	@touch $@

# Synthesis
$(STOP)/synth.hash: FORCE
	$(call stamp,$@,$(STOP_RTL) flow/synth.tcl,$(STOP_UNITS) $(CLOCK_PERIOD))

$(STOP)/1_synth.v: $(STOP)/synth.hash $(STOP)/lib/.done
	@mkdir -p $(STOP)/reports $(STOP)/logs
	$(STOP_ENV) KEEP_UNITS="$(STOP_UNITS)" CLOCK_PERIOD=$(CLOCK_PERIOD) RTL_FILES="$(STOP_RTL)" \
	  yosys -c flow/synth.tcl > $(STOP)/logs/1_synth.log 2>&1 || (tail -30 $(STOP)/logs/1_synth.log; false)
	@grep -A8 "design hierarchy" $(STOP)/reports/synth_stat.txt | tail -6

# Floorplan: outline, scan flops, macros, pins, taps and grid
STOP_COMMON := flow/common.tcl flow/ring_stop/setup.tcl $(wildcard constraints/ring_stop/*.sdc)

$(STOP)/floorplan.hash: FORCE
	$(call stamp,$@,$(STOP_COMMON) flow/scan_replace.tcl flow/ring_stop/floorplan.tcl \
	  flow/ring_stop/macros.tcl flow/ring_stop/pins.tcl flow/ring_stop/pdn.tcl,)

$(STOP)/2_floorplan.odb: $(STOP)/floorplan.hash $(STOP)/1_synth.v
	$(STOP_ENV) openroad -no_init -exit flow/ring_stop/floorplan.tcl > $(STOP)/logs/2_floorplan.log 2>&1 || (tail -30 $(STOP)/logs/2_floorplan.log; false)

# Global placement and scan stitching
$(STOP)/global_place.hash: FORCE
	$(call stamp,$@,$(STOP_COMMON) flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/ring_stop/ring_registers.tcl flow/ring_stop/hop_stages.tcl flow/ring_stop/global_place.tcl,)

$(STOP)/3_1_global_place.odb: $(STOP)/global_place.hash $(STOP)/2_floorplan.odb
	$(STOP_ENV) openroad -no_init -exit flow/ring_stop/global_place.tcl > $(STOP)/logs/3_1_global_place.log 2>&1 || (tail -30 $(STOP)/logs/3_1_global_place.log; false)

# Repair and detailed placement
$(STOP)/place.hash: FORCE
	$(call stamp,$@,$(STOP_COMMON) flow/ring_stop/place.tcl,)

$(STOP)/3_place.odb: $(STOP)/place.hash $(STOP)/3_1_global_place.odb
	$(STOP_ENV) openroad -no_init -exit flow/ring_stop/place.tcl > $(STOP)/logs/3_place.log 2>&1 || (tail -30 $(STOP)/logs/3_place.log; false)
	@cat $(STOP)/reports/place_timing.rpt | head -3

# Layout picture of the placed stop, cells coloured by unit
$(STOP)/image.hash: FORCE
	$(call stamp,$@,scripts/layout_boxes.tcl scripts/layout_image.py,)

$(STOP)/3_place.png: $(STOP)/image.hash $(STOP)/3_place.odb
	$(STOP_ENV) IMAGE_DB=$(STOP)/3_place.odb IMAGE_BOXES=$(STOP)/3_place.boxes openroad -no_init -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(STOP)/3_place.boxes $@

synth: $(STOP)/1_synth.v
floorplan: $(STOP)/2_floorplan.odb
place: $(STOP)/3_place.odb
image: $(STOP)/3_place.png

# Checks of the placed stop
check-floorplan: $(STOP)/3_place.odb
	$(STOP_ENV) openroad -no_init -exit scripts/check_floorplan.tcl

check-flow: $(STOP)/3_place.odb
	$(STOP_ENV) openroad -no_init -exit scripts/check_flow.tcl
	$(STOP_ENV) CHECK_SDC=constraints/ring_stop/func.sdc openroad -no_init -exit scripts/check_flow.tcl
	$(STOP_ENV) CHECK_SDC=constraints/ring_stop/shift.sdc openroad -no_init -exit scripts/check_flow.tcl

# The floorplan check must fail on a database with a rotated macro, a misplaced
# pin and a stage A register out of the hop column, and name each of the three
check-floorplan-bad: $(STOP)/3_place.odb
	$(STOP_ENV) openroad -no_init -exit scripts/make_bad_floorplan.tcl
	@if $(STOP_ENV) CHECK_DB=$(STOP)/bad_floorplan.odb openroad -no_init -exit scripts/check_floorplan.tcl > $(STOP)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad database"; exit 1; \
	fi
	@grep "FAIL" $(STOP)/logs/check_floorplan_bad.log
	@for name in macro/ pin_edges hop_column; do \
	  grep -q "FAIL $$name" $(STOP)/logs/check_floorplan_bad.log || { echo "check_floorplan missed the bad $$name"; exit 1; }; \
	done
	@echo "check_floorplan failed on each fault of the bad database, as it must"

ci-flow: check-flow check-floorplan check-floorplan-bad

# Every level from the RTL to GDS, then the sign-off of each and the project's checks
# Each step is a make of its own, so that the top's stages find the stop's
# routed views that the first step writes. The last step runs every check,
# even after a failure, and fails if any of them failed.
signoff:
	$(MAKE) stop-final stop-views
	$(MAKE) top-final top-views
	$(MAKE) -k stop-signoff top-signoff checks

# Test command of the continuous integration
ci:
	scripts/ci.sh

clean-stop:
	rm -rf $(STOP)/*.odb $(STOP)/*.v $(STOP)/*.hash $(STOP)/reports $(STOP)/logs

FORCE:

-include model/model.mk
-include $(sort $(wildcard flow/*/*.mk))
-include checks/checks.mk
