# Stop partition back end: clock tree, routing, final layout, views and sign-off

.PHONY: stop-cts stop-grt stop-route stop-eco stop-final stop-views stop-signoff

# Detailed routing differs with the thread count, so every back-end stage
# runs on the same number of threads.
STOP_BACK_THREADS := 6
STOP_BACK_ENV = $(STOP_ENV) THREADS=$(STOP_BACK_THREADS)

# Clock tree, timing repair and detailed placement
$(STOP)/cts.hash: FORCE
	$(call stamp,$@,$(STOP_COMMON) flow/scan_reorder.tcl flow/clock_leaves.tcl flow/ring_stop/cts.tcl,$(TOOLS) $(STOP_BACK_THREADS))

$(STOP)/4_cts.odb: $(STOP)/cts.hash $(STOP)/3_place.odb
	$(STOP_BACK_ENV) openroad -no_init -exit flow/ring_stop/cts.tcl > $(STOP)/logs/4_cts.log 2>&1 || (tail -30 $(STOP)/logs/4_cts.log; false)
	@cat $(STOP)/reports/cts_timing.rpt

# Global route and repair on its parasitics
$(STOP)/route.hash: FORCE
	$(call stamp,$@,$(STOP_COMMON) flow/ring_stop/route.tcl,$(TOOLS) $(STOP_BACK_THREADS))

$(STOP)/5_1_grt.odb: $(STOP)/route.hash $(STOP)/4_cts.odb
	$(STOP_BACK_ENV) ROUTE_STEP=global openroad -no_init -exit flow/ring_stop/route.tcl > $(STOP)/logs/5_1_grt.log 2>&1 || (tail -30 $(STOP)/logs/5_1_grt.log; false)
	@cat $(STOP)/reports/grt_timing.rpt

# Detailed route
$(STOP)/5_route.odb: $(STOP)/5_1_grt.odb
	$(STOP_BACK_ENV) ROUTE_STEP=detail openroad -no_init -exit flow/ring_stop/route.tcl > $(STOP)/logs/5_route.log 2>&1 || (tail -30 $(STOP)/logs/5_route.log; false)
	@grep "^route:" $(STOP)/logs/5_route.log

# Timing ECO on extracted parasitics, new and resized cells only
$(STOP)/eco.hash: FORCE
	$(call stamp,$@,$(STOP_COMMON) flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_slew.tcl flow/net_names.tcl,$(TOOLS) $(STOP_BACK_THREADS))

$(STOP)/5_route.spef: $(STOP)/eco.hash $(STOP)/5_route.odb
	$(STOP_BACK_ENV) openroad -no_init -exit flow/extract.tcl > $(STOP)/logs/5_2_extract.log 2>&1 || (tail -30 $(STOP)/logs/5_2_extract.log; false)

$(STOP)/5_3_eco.odb: $(STOP)/eco.hash $(STOP)/5_route.odb $(STOP)/5_route.spef
	$(STOP_BACK_ENV) openroad -no_init -exit flow/eco.tcl > $(STOP)/logs/5_3_eco.log 2>&1 || (tail -30 $(STOP)/logs/5_3_eco.log; false)
	@grep "^eco:" $(STOP)/logs/5_3_eco.log

# Second ECO pass on the first pass's extracted wires
$(STOP)/5_3_eco.spef: $(STOP)/eco.hash $(STOP)/5_3_eco.odb
	$(STOP_BACK_ENV) ECO_PASS=2 openroad -no_init -exit flow/extract.tcl > $(STOP)/logs/5_4_extract.log 2>&1 || (tail -30 $(STOP)/logs/5_4_extract.log; false)

$(STOP)/5_4_eco.odb: $(STOP)/eco.hash $(STOP)/5_3_eco.odb $(STOP)/5_3_eco.spef
	$(STOP_BACK_ENV) ECO_PASS=2 openroad -no_init -exit flow/eco.tcl > $(STOP)/logs/5_4_eco.log 2>&1 || (tail -30 $(STOP)/logs/5_4_eco.log; false)
	@grep "^eco:" $(STOP)/logs/5_4_eco.log

# Third ECO pass in shift mode, for scan enable slew and scan input hold
$(STOP)/5_4_eco.spef: $(STOP)/eco.hash $(STOP)/5_4_eco.odb
	$(STOP_BACK_ENV) ECO_PASS=3 openroad -no_init -exit flow/extract.tcl > $(STOP)/logs/5_5_extract.log 2>&1 || (tail -30 $(STOP)/logs/5_5_extract.log; false)

$(STOP)/5_5_eco.odb: $(STOP)/eco.hash $(STOP)/5_4_eco.odb $(STOP)/5_4_eco.spef
	$(STOP_BACK_ENV) ECO_PASS=3 openroad -no_init -exit flow/eco.tcl > $(STOP)/logs/5_5_eco.log 2>&1 || (tail -30 $(STOP)/logs/5_5_eco.log; false)
	@grep "^eco:" $(STOP)/logs/5_5_eco.log

# Fill, final database, DEF, netlist, GDS and parasitics
$(STOP)/final.hash: FORCE
	$(call stamp,$@,$(STOP_COMMON) flow/ring_stop/final.tcl flow/net_names.tcl,$(TOOLS) $(STOP_BACK_THREADS))

$(STOP)/6_final.odb: $(STOP)/final.hash $(STOP)/5_5_eco.odb
	$(STOP_BACK_ENV) openroad -no_init -exit flow/ring_stop/final.tcl > $(STOP)/logs/6_final.log 2>&1 || (tail -30 $(STOP)/logs/6_final.log; false)
	@grep -h "ERROR\|WARNING" $(STOP)/logs/6_gds.log || true
	@cat $(STOP)/reports/final_timing.rpt

$(STOP)/6_final.gds $(STOP)/6_final.def $(STOP)/6_final.v $(STOP)/6_final.spef: $(STOP)/6_final.odb

# Layout picture of the final stop
$(STOP)/6_final.png: $(STOP)/image.hash $(STOP)/6_final.odb
	$(STOP_ENV) IMAGE_DB=$(STOP)/6_final.odb IMAGE_BOXES=$(STOP)/6_final.boxes openroad -no_init -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(STOP)/6_final.boxes $@

# Hand-off views, each Liberty model in a session with its corner alone
STOP_VIEWS := $(STOP)/views
$(STOP)/views.hash: FORCE
	$(call stamp,$@,$(STOP_COMMON) flow/ring_stop/views.tcl,$(TOOLS))

$(STOP_VIEWS)/ring_stop.lef: $(STOP)/views.hash $(STOP)/6_final.odb
	$(STOP_BACK_ENV) openroad -no_init -exit flow/ring_stop/views.tcl > $(STOP)/logs/views.log 2>&1 || (tail -30 $(STOP)/logs/views.log; false)

# The typical Liberty of the kit is unpacked with the top's.
$(STOP_VIEWS)/ring_stop_%.lib: $(STOP)/views.hash $(STOP)/6_final.odb $(TOP)/lib/.done
	$(STOP_BACK_ENV) $(if $(filter tt,$*),LIB_CACHE=$(TOP)/lib) VIEW_CORNER=$* openroad -no_init -exit flow/ring_stop/views.tcl > $(STOP)/logs/views_$*.log 2>&1 || (tail -30 $(STOP)/logs/views_$*.log; false)

# Each mode's constraints, with the port budgets that the final tree gives
$(STOP_VIEWS)/ring_stop_%.sdc: $(STOP)/views.hash $(STOP)/6_final.odb
	$(STOP_BACK_ENV) VIEW_CORNER=ss VIEW_MODE=$* openroad -no_init -exit flow/ring_stop/views.tcl > $(STOP)/logs/views_$*_sdc.log 2>&1 || (tail -30 $(STOP)/logs/views_$*_sdc.log; false)

stop-cts: $(STOP)/4_cts.odb
stop-grt: $(STOP)/5_1_grt.odb
stop-route: $(STOP)/5_route.odb
stop-eco: $(STOP)/5_5_eco.odb
stop-final: $(STOP)/6_final.odb $(STOP)/6_final.png
stop-views: $(STOP_VIEWS)/ring_stop.lef $(STOP_VIEWS)/ring_stop_ss.lib $(STOP_VIEWS)/ring_stop_tt.lib $(STOP_VIEWS)/ring_stop_ff.lib \
  $(STOP_VIEWS)/ring_stop_func.sdc $(STOP_VIEWS)/ring_stop_shift.sdc

# Sign-off of the stop, every check
stop-signoff: $(STOP)/6_final.odb $(STOP)/1_synth.v
	signoff run signoff/ring_stop.toml -j $(STOP_BACK_THREADS) --out build/signoff/ring_stop
