# Project checks beside sign-off

CHECKS := build/checks
CHECKS_BAD := $(CHECKS)/bad
CHECK_MODELS := views/fakeram7_256x32.v views/fakeram7_64x256.v views/fakeregfile_128x64.v

# Latest netlist and database of a level
latest_netlist = $(lastword $(wildcard build/$1/3_place.v build/$1/4_cts.v build/$1/6_final.v))
latest_db = $(lastword $(wildcard build/$1/3_place.odb build/$1/4_cts.odb build/$1/5_1_grt.odb build/$1/5_route.odb build/$1/6_final.odb))

.PHONY: checks checks-bad check-four-state check-four-state-bad check-scan-shift check-scan-shift-top \
  check-scan-shift-bad check-flat-timing check-flat-timing-bad check-clock-tree check-clock-tree-bad \
  check-utilization check-utilization-bad check-pll-keepout check-pll-keepout-bad

checks: check-four-state check-scan-shift check-scan-shift-top check-flat-timing check-clock-tree \
  check-utilization check-pll-keepout

checks-bad: check-four-state-bad check-scan-shift-bad check-flat-timing-bad check-clock-tree-bad \
  check-utilization-bad check-pll-keepout-bad

# Four-state reset simulation of the RTL
check-four-state:
	checks/four_state.sh

# The port gate of mgmt_rx_ready is removed, so it is unknown before the core clock runs
check-four-state-bad:
	@rm -rf $(CHECKS_BAD)/four_state && mkdir -p $(CHECKS_BAD)/four_state
	cp -r rtl $(CHECKS_BAD)/four_state/rtl
	sed -i 's/^  assign mgmt_rx_ready = injector_rx_ready & ports_open;/  assign mgmt_rx_ready = injector_rx_ready;/' \
	  $(CHECKS_BAD)/four_state/rtl/ring_top.sv
	@if diff -q rtl/ring_top.sv $(CHECKS_BAD)/four_state/rtl/ring_top.sv > /dev/null; then echo "four_state: nothing planted"; exit 1; fi
	@if RTL_DIR=$(CURDIR)/$(CHECKS_BAD)/four_state/rtl OUT=$(CURDIR)/$(CHECKS_BAD)/four_state/out checks/four_state.sh; then \
	  echo "four_state passed a bad input"; exit 1; \
	else \
	  echo "four_state failed on the bad input, as it must"; \
	fi

# Scan shift simulation
SCAN_STOP_NETLIST ?= $(call latest_netlist,ring_stop)
SCAN_TOP_NETLIST ?= $(call latest_netlist,ring_top)

check-scan-shift:
	$(PYTHON_EXE) checks/scan_shift.py --top ring_stop --netlist $(CURDIR)/$(SCAN_STOP_NETLIST) \
	  $(foreach model,$(CHECK_MODELS),--model $(CURDIR)/$(model)) --clock clk --chains 2 \
	  --out $(CURDIR)/$(CHECKS)/scan_shift/ring_stop

check-scan-shift-top:
	$(PYTHON_EXE) checks/scan_shift.py --top ring_top --netlist $(CURDIR)/$(SCAN_TOP_NETLIST) \
	  --netlist $(CURDIR)/$(SCAN_STOP_NETLIST) --model $(CURDIR)/views/fabric_pll/fabric_pll.v \
	  $(foreach model,$(CHECK_MODELS),--model $(CURDIR)/$(model)) --clock scan_clk --chains 18 --timeout 5400 \
	  --out $(CURDIR)/$(CHECKS)/scan_shift/ring_top

# The first scan flop of the stop's netlist gets its SE tied low, so it captures D while shifting
check-scan-shift-bad:
	@rm -rf $(CHECKS_BAD)/scan_shift && mkdir -p $(CHECKS_BAD)/scan_shift/ring_stop
	awk '/^ SDFH/ { flop = 1 } flop && !done && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); done = 1 } { print }' \
	  $(SCAN_STOP_NETLIST) > $(CHECKS_BAD)/scan_shift/ring_stop/ring_stop.v
	@if $(PYTHON_EXE) checks/scan_shift.py --top ring_stop --netlist $(CURDIR)/$(CHECKS_BAD)/scan_shift/ring_stop/ring_stop.v \
	  $(foreach model,$(CHECK_MODELS),--model $(CURDIR)/$(model)) --clock clk --chains 2 \
	  --out $(CURDIR)/$(CHECKS_BAD)/scan_shift/out; then \
	  echo "scan_shift passed a bad input"; exit 1; \
	else \
	  echo "scan_shift failed on the bad input, as it must"; \
	fi

# Flat timing and clock tree across both levels
# FLAT_STAGE=place times the placed netlists with ideal clocks and no parasitics.
FLAT_STAGE ?= final
ifeq ($(FLAT_STAGE),final)
FLAT_TOP_NETLIST ?= build/ring_top/6_final.v
FLAT_STOP_NETLIST ?= build/ring_stop/6_final.v
FLAT_TOP_SPEF ?= build/ring_top/6_final.spef
FLAT_STOP_SPEF ?= build/ring_stop/6_final.spef
FLAT_TREE ?= 1
else
FLAT_TOP_NETLIST ?= build/ring_top/3_place.v
FLAT_STOP_NETLIST ?= build/ring_stop/3_place.v
FLAT_TOP_SPEF ?= none
FLAT_STOP_SPEF ?= none
FLAT_TREE ?= 0
endif
FLAT_DIR := $(CHECKS)/flat/$(FLAT_STAGE)
FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff
# Missing netlists or parasitics are left to the session, which fails on them.
FLAT_INPUTS := $(wildcard $(FLAT_TOP_NETLIST) $(FLAT_STOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_STOP_SPEF)) \
  $(wildcard constraints/ring_top/*.sdc) checks/flat_sta.tcl $(STOP)/lib/.done

# Run one flat session
# $1 mode, $2 corner, $3 report, $4 top netlist, $5 stop netlist, $6 tree built, $7 and $8 parasitics
define flat_session
	@mkdir -p $(dir $3)
	@echo "flat_sta: $1 $2 session, log in $3.log"
	CORNER=$2 MODE=$1 LIB_DIR=$(STOP)/lib REPORT=$3 TOP_NETLIST=$4 STOP_NETLIST=$5 \
	  TOP_SPEF=$7 STOP_SPEF=$8 CLOCK_TREE_BUILT=$6 \
	  timeout 3600 sta -no_init -exit checks/flat_sta.tcl > $3.log 2>&1 || (grep -v "^Warning" $3.log | tail -5; true)
	@grep "^flat_sta:" $3.log || true
endef

$(FLAT_DIR)/%.rpt: $(FLAT_INPUTS)
	@rm -f $@
	$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@,$(FLAT_TOP_NETLIST),$(FLAT_STOP_NETLIST),$(FLAT_TREE),$(FLAT_TOP_SPEF),$(FLAT_STOP_SPEF))

check-flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).rpt)
	$(PYTHON_EXE) checks/flat_report.py timing $^

check-clock-tree: $(FLAT_DIR)/func_ss.rpt $(FLAT_DIR)/func_ff.rpt
	$(PYTHON_EXE) checks/flat_report.py clock $^

# u_stop3 of a copy of the top's netlist names a module that no netlist holds
# Run it with FLAT_STAGE=place until the routed netlists exist.
check-flat-timing-bad: $(STOP)/lib/.done
	@rm -rf $(CHECKS_BAD)/flat_timing && mkdir -p $(CHECKS_BAD)/flat_timing
	awk '/^ ring_stop u_stop3 / { sub(/^ ring_stop/, " ring_stop_copy") } { print }' \
	  $(FLAT_TOP_NETLIST) > $(CHECKS_BAD)/flat_timing/ring_top.v
	$(call flat_session,func,ss,$(CHECKS_BAD)/flat_timing/func_ss.rpt,$(CHECKS_BAD)/flat_timing/ring_top.v,$(FLAT_STOP_NETLIST),$(FLAT_TREE),$(FLAT_TOP_SPEF),$(FLAT_STOP_SPEF))
	@if $(PYTHON_EXE) checks/flat_report.py timing $(CHECKS_BAD)/flat_timing/func_ss.rpt; then \
	  echo "flat_timing passed a bad input"; exit 1; \
	else \
	  echo "flat_timing failed on the bad input, as it must"; \
	fi

# The placed netlists, which have no tree, are timed with propagated clocks
check-clock-tree-bad: $(STOP)/lib/.done
	@rm -rf $(CHECKS_BAD)/clock_tree && mkdir -p $(CHECKS_BAD)/clock_tree
	$(call flat_session,func,ss,$(CHECKS_BAD)/clock_tree/func_ss.rpt,build/ring_top/3_place.v,build/ring_stop/3_place.v,1,none,none)
	@if $(PYTHON_EXE) checks/flat_report.py clock $(CHECKS_BAD)/clock_tree/func_ss.rpt; then \
	  echo "clock_tree passed a bad input"; exit 1; \
	else \
	  echo "clock_tree failed on the bad input, as it must"; \
	fi

# Utilization and Vt mix
check-utilization:
	checks/utilization.sh

# Every LVT cell of a copy of the top's database is swapped for SLVT
check-utilization-bad:
	@rm -rf $(CHECKS_BAD)/utilization && mkdir -p $(CHECKS_BAD)/utilization
	SOURCE_DB=$(call latest_db,ring_top) BAD_DB=$(CHECKS_BAD)/utilization/ring_top.odb \
	  openroad -no_init -exit checks/plant_slvt.tcl 2>&1 | grep "^plant:"
	@if TOP_DB=$(CHECKS_BAD)/utilization/ring_top.odb checks/utilization.sh; then \
	  echo "utilization passed a bad input"; exit 1; \
	else \
	  echo "utilization failed on the bad input, as it must"; \
	fi

# PLL keep-out
PLL_DB ?= $(call latest_db,ring_top)

check-pll-keepout:
	CHECK_DB=$(PLL_DB) openroad -no_init -exit checks/pll_keepout.tcl 2>&1 | grep "^pll_keepout:"

# A copy of the top's database gets a cell in the halo, a signal wire and a
# VDD strap across the PLL, and an allowed wire north from the lock pin
check-pll-keepout-bad:
	@rm -rf $(CHECKS_BAD)/pll_keepout && mkdir -p $(CHECKS_BAD)/pll_keepout
	SOURCE_DB=$(PLL_DB) BAD_DB=$(CHECKS_BAD)/pll_keepout/ring_top.odb \
	  openroad -no_init -exit checks/plant_pll_keepout.tcl 2>&1 | grep "^plant:"
	@if CHECK_DB=$(CHECKS_BAD)/pll_keepout/ring_top.odb openroad -no_init -exit checks/pll_keepout.tcl 2>&1 | grep "^pll_keepout:"; then \
	  echo "pll_keepout passed a bad input"; exit 1; \
	else \
	  echo "pll_keepout failed on the bad input, as it must"; \
	fi
