# Project checks that sign-off does not make
#
# Each check-NAME target exits non-zero on a miss, and check-NAME-bad runs the
# same check on a bad input from tests/cases, which must fail with the
# expected message. Databases default to the routed ones and can be given on
# the command line (CHECK_SLICE_DB=build/llc_slice/3_5_detail_place.odb).

CHECKS := build/checks
CHECK_SLICE_DB ?= $(SLICE)/final.odb
CHECK_TOP_DB ?= $(TOP)/final.odb
CHECK_TOP_REPORT ?= build/signoff/llc_top/report.json
CHECK_SLICE_REPORT ?= build/signoff/llc_slice/report.json
CHECK_OPENROAD := openroad -threads 2 -no_init -no_splash -exit

.PHONY: checks checks-bad check-scan check-scan-bad check-reset-x check-reset-x-bad \
  check-flat-timing check-flat-timing-bad check-flat-db check-clock-skew check-clock-skew-bad \
  budget-table check-cells check-cells-bad check-ir-split check-ir-split-bad

checks: check-scan check-reset-x check-flat-timing check-clock-skew check-cells check-ir-split
checks-bad: check-clock-sinks-bad check-floorplan-bad check-scan-bad check-reset-x-bad check-flat-timing-bad check-clock-skew-bad check-cells-bad \
  check-ir-split-bad

# Runs a check on a bad input. It passes only when the check fails with the
# given message, so that a crash is not taken for a caught fault.
# Arguments: name, command, message.
define expect_failure
@mkdir -p $(CHECKS)/cases; \
if ( $(2) ) > $(CHECKS)/cases/$(1).log 2>&1; then \
  cat $(CHECKS)/cases/$(1).log; echo "$(1): the check passed a bad input"; exit 1; \
fi; \
if ! grep -q '$(strip $(3))' $(CHECKS)/cases/$(1).log; then \
  tail -n 20 $(CHECKS)/cases/$(1).log; echo "$(1): the check failed without '$(strip $(3))'"; exit 1; \
fi; \
grep -m 3 '$(strip $(3))' $(CHECKS)/cases/$(1).log; echo "$(1): failed as it must"
endef

# IR-drop split between the levels
check-ir-split:
	tclsh scripts/check_ir_split.tcl $(CHECK_TOP_REPORT) $(CHECK_SLICE_REPORT)

check-ir-split-bad:
	$(call expect_failure,ir_split_over,\
	  tclsh scripts/check_ir_split.tcl tests/cases/ir_split_top.json tests/cases/ir_split_slice.json,\
	  FAIL llc_slice static drop 0.700%)
	$(call expect_failure,ir_split_missing,\
	  tclsh scripts/check_ir_split.tcl tests/cases/ir_split_top.json tests/cases/ir_split_slice_missing.json,\
	  has no ir_drop_pct)

# Slice utilisation and Vt mix
check-cells:
	SLICE_DB=$(CHECK_SLICE_DB) TOP_DB=$(CHECK_TOP_DB) timeout 600 $(CHECK_OPENROAD) scripts/check_cells.tcl

check-cells-bad:
	@mkdir -p $(CHECKS)/cases
	IN=$(CHECK_SLICE_DB) OUT=$(CHECKS)/cases/slice_slvt.odb timeout 600 $(CHECK_OPENROAD) \
	  tests/cases/cells_slvt.tcl > $(CHECKS)/cases/slice_slvt.log 2>&1 || { tail -n 20 $(CHECKS)/cases/slice_slvt.log; exit 1; }
	$(call expect_failure,cells_slvt,\
	  SLICE_DB=$(CHECKS)/cases/slice_slvt.odb TOP_DB=$(CHECK_TOP_DB) timeout 600 $(CHECK_OPENROAD) scripts/check_cells.tcl,\
	  FAIL llc_slice SLVT)

# Floorplan and scan targets (make check-floorplan) on bad copies of the
# placed levels: a slice die at aspect 1.70, and a top whose AND in front of
# a slice chain takes rst_n in place of scan_en
.PHONY: check-clock-sinks check-clock-sinks-bad check-floorplan-bad

# Every clock pin on a driven net, on the placed slice (CI) or any database
# named by CLOCK_SINKS_DB
CLOCK_SINKS_DB ?= $(SLICE)/3_5_detail_place.odb
check-clock-sinks:
	IN=$(CLOCK_SINKS_DB) timeout 600 $(CHECK_OPENROAD) scripts/check_clock_sinks.tcl

check-clock-sinks-bad:
	@mkdir -p $(CHECKS)/cases
	IN=$(SLICE)/3_5_detail_place.odb OUT=$(CHECKS)/cases/clock_sinks_open.odb timeout 600 $(CHECK_OPENROAD) \
	  tests/cases/clock_sinks_open.tcl > $(CHECKS)/cases/clock_sinks_open_db.log 2>&1 || \
	  { tail -n 20 $(CHECKS)/cases/clock_sinks_open_db.log; exit 1; }
	$(call expect_failure,clock_sinks_open,\
	  IN=$(CHECKS)/cases/clock_sinks_open.odb timeout 600 $(CHECK_OPENROAD) scripts/check_clock_sinks.tcl,\
	  1 clock pins have no driven net)


check-floorplan-bad:
	@mkdir -p $(CHECKS)/cases
	IN=$(SLICE)/3_5_detail_place.odb OUT=$(CHECKS)/cases/floorplan_aspect.odb timeout 600 $(CHECK_OPENROAD) \
	  tests/cases/floorplan_aspect.tcl > $(CHECKS)/cases/floorplan_aspect_db.log 2>&1 || \
	  { tail -n 20 $(CHECKS)/cases/floorplan_aspect_db.log; exit 1; }
	$(call expect_failure,floorplan_aspect,\
	  DESIGN=llc_slice IN=$(CHECKS)/cases/floorplan_aspect.odb timeout 600 $(CHECK_OPENROAD) scripts/check_floorplan.tcl,\
	  FAIL die aspect 1.700 outside 1.8-2.2)
	IN=$(TOP)/3_5_detail_place.odb OUT=$(CHECKS)/cases/floorplan_scan_gate.odb timeout 600 $(CHECK_OPENROAD) \
	  tests/cases/floorplan_scan_gate.tcl > $(CHECKS)/cases/floorplan_scan_gate_db.log 2>&1 || \
	  { tail -n 20 $(CHECKS)/cases/floorplan_scan_gate_db.log; exit 1; }
	$(call expect_failure,floorplan_scan_gate,\
	  DESIGN=llc_top IN=$(CHECKS)/cases/floorplan_scan_gate.odb timeout 600 $(CHECK_OPENROAD) scripts/check_floorplan.tcl,\
	  FAIL slice 0 chain 0 is not on scan port 0)

# Four-state reset simulation in Icarus, of the RTL under a given root
RESET_X_FILES = rtl/common/llc_pkg.sv $(filter-out rtl/common/llc_pkg.sv,$(RTL_COMMON)) \
  $(RTL_SLICE) $(RTL_TOP) $(wildcard sim/*.sv) scripts/sim/asap7_sequential.v scripts/sim/reset_x_tb.sv
define reset_x
mkdir -p $(2) && \
{ iverilog -g2012 -s reset_x_tb -o $(2)/reset_x.vvp $(addprefix $(1)/,$(RESET_X_FILES)) > $(2)/compile.log 2>&1 || \
  { cat $(2)/compile.log; exit 1; }; } && \
timeout 600 vvp -n $(2)/reset_x.vvp > $(2)/reset_x.log 2>&1; \
cat $(2)/reset_x.log; grep -q '^reset_x: passes' $(2)/reset_x.log
endef

check-reset-x:
	@$(call reset_x,.,$(CHECKS)/reset_x)

check-reset-x-bad:
	@rm -rf $(CHECKS)/cases/reset_x_rtl; mkdir -p $(CHECKS)/cases/reset_x_rtl
	@cp -r rtl sim scripts $(CHECKS)/cases/reset_x_rtl/
	patch -d $(CHECKS)/cases/reset_x_rtl -p1 < tests/cases/reset_x_credit.patch
	$(call expect_failure,reset_x_credit,\
	  $(call reset_x,$(CHECKS)/cases/reset_x_rtl,$(CHECKS)/cases/reset_x_credit_run),\
	  llc_top cl_req_crd is unknown)

# Scan shift through every chain of both levels' netlists in Verilator
# The kit's combinational models are copied for each Vt at run time, without
# their UDP tables, beside the project's own models of the sequential cells.
SCAN := $(CHECKS)/scan
CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v) \
  scripts/sim/asap7_sequential.v
SCAN_VERILATOR := verilator --binary --timing -j 2 --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-PINMISSING --top-module scan_tb

# Arguments: work folder, extra flags, netlists, number of scan flops
define scan_shift
mkdir -p $(1) && \
{ $(SCAN_VERILATOR) $(2) -Mdir $(1)/obj $(SCAN)/cells.v $(wildcard sim/*.sv) $(3) scripts/sim/scan_tb.sv \
  > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }; } && \
timeout 900 $(1)/obj/Vscan_tb +flops=$(4) +verilator+rand+reset+2 +verilator+seed+7 > $(1)/scan.log 2>&1; \
cat $(1)/scan.log; \
if grep -q MULTIDRIVEN $(1)/build.log; then \
  grep -A1 '^%Warning-MULTIDRIVEN' $(1)/build.log | grep -v scan_tb.sv | head -n 8; \
  echo "scan: FAIL the netlist drives a net from two places"; exit 1; \
fi; \
grep -q '^scan: passes' $(1)/scan.log
endef

flops_in = $$(grep -cE '^ *SDFH[A-Za-z0-9_]+ ' $(1))

$(SCAN)/cells.v: $(CELL_MODELS)
	@mkdir -p $(SCAN)
	for vt in R L SL; do for file in $(CELL_MODELS); do \
	  awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $$file | \
	  sed -E "s/(_ASAP7_75t_)R\b/\1$$vt/g"; \
	done; done > $@

# Arguments: database, netlist
define write_netlist
IN=$(1) OUT=$(2) timeout 600 $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(basename $(2)).log 2>&1 || \
  { tail -n 20 $(basename $(2)).log; exit 1; }
endef

check-scan: $(SCAN)/cells.v
	$(call write_netlist,$(CHECK_SLICE_DB),$(SCAN)/slice.v)
	$(call write_netlist,$(CHECK_TOP_DB),$(SCAN)/top.v)
	@status=0; \
	( $(call scan_shift,$(SCAN)/slice,,$(SCAN)/slice.v,$(call flops_in,$(SCAN)/slice.v)) ) || status=1; \
	if [ "$$(grep -c '^ *llc_slice ' $(SCAN)/top.v)" != 8 ]; then echo "scan: FAIL the top netlist has no eight slices"; exit 1; fi; \
	flops=$$(( $(call flops_in,$(SCAN)/top.v) + 8 * $(call flops_in,$(SCAN)/slice.v) )); \
	( $(call scan_shift,$(SCAN)/top,+define+LEVEL_TOP,$(SCAN)/slice.v $(SCAN)/top.v,$$flops) ) || status=1; \
	exit $$status

check-scan-bad: $(SCAN)/cells.v
	@mkdir -p $(CHECKS)/cases
	IN=$(CHECK_SLICE_DB) OUT=$(CHECKS)/cases/scan_skip.v timeout 600 $(CHECK_OPENROAD) tests/cases/scan_skip.tcl
	$(call expect_failure,scan_skip,\
	  $(call scan_shift,$(CHECKS)/cases/scan_skip_run,,$(CHECKS)/cases/scan_skip.v,$(call flops_in,$(CHECKS)/cases/scan_skip.v)),\
	  scan: FAIL chains hold)

# Flat timing of the top with eight slices, one sta session for each mode and
# corner, on sign-off's netlists and extracted parasitics unless given others
FLAT := $(CHECKS)/flat
FLAT_OUT ?= $(FLAT)/run
FLAT_TOP_NETLIST ?= build/signoff/llc_top/layout/final.v
FLAT_SLICE_NETLIST ?= build/signoff/llc_slice/layout/final.v
FLAT_TOP_SPEF_slow ?= build/signoff/llc_top/parasitics/SS.spef
FLAT_TOP_SPEF_fast ?= build/signoff/llc_top/parasitics/FF.spef
FLAT_SLICE_SPEF_slow ?= build/signoff/llc_slice/parasitics/SS.spef
FLAT_SLICE_SPEF_fast ?= build/signoff/llc_slice/parasitics/FF.spef
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast

$(FLAT_OUT)/%.summary: scripts/flat_timing.tcl constraints/llc_top_func.sdc constraints/llc_top_shift.sdc \
    $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_TOP_SPEF_slow) $(FLAT_TOP_SPEF_fast) \
    $(FLAT_SLICE_SPEF_slow) $(FLAT_SLICE_SPEF_fast)
	@mkdir -p $(FLAT_OUT)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUT=$(FLAT_OUT) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	TOP_SPEF=$(FLAT_TOP_SPEF_$(word 2,$(subst _, ,$*))) SLICE_SPEF=$(FLAT_SLICE_SPEF_$(word 2,$(subst _, ,$*))) \
	timeout 3600 sta -threads 2 -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1 || \
	  { grep -v '^Warning' $(FLAT_OUT)/$*.log | tail -n 20; rm -f $@; exit 1; }

check-flat-timing: $(addprefix $(FLAT_OUT)/,$(addsuffix .summary,$(FLAT_SESSIONS)))
	tclsh scripts/check_flat_timing.tcl $(FLAT_OUT)

check-flat-timing-bad:
	$(call expect_failure,flat_timing_port,tclsh scripts/check_flat_timing.tcl tests/cases/flat_timing,\
	  FAIL slice port cl_req_valid: setup slack -3.2 ps at u_slice_6)

# Flat timing on the databases themselves, before sign-off has written its
# views: netlists written from them, and parasitics estimated from placement
# (FLAT_RC = estimate, with ideal clocks unless FLAT_IDEAL = 0 for a database
# with its tree) or extracted from the routing (FLAT_RC = extract).
FLAT_RC ?= estimate
FLAT_IDEAL ?= $(if $(filter estimate,$(FLAT_RC)),1,0)
FLAT_DB := $(FLAT)/$(FLAT_RC)

check-flat-db:
	@mkdir -p $(FLAT_DB)
	$(call write_netlist,$(CHECK_SLICE_DB),$(FLAT_DB)/slice.v)
	$(call write_netlist,$(CHECK_TOP_DB),$(FLAT_DB)/top.v)
	$(call parasitics_$(FLAT_RC),llc_slice,$(CHECK_SLICE_DB),$(FLAT_DB)/slice.spef)
	$(call parasitics_$(FLAT_RC),llc_top,$(CHECK_TOP_DB),$(FLAT_DB)/top.spef)
	IDEAL_CLOCKS=$(FLAT_IDEAL) $(MAKE) -k --no-print-directory check-flat-timing check-clock-skew \
	  FLAT_OUT=$(FLAT_DB)/run FLAT_TOP_NETLIST=$(FLAT_DB)/top.v FLAT_SLICE_NETLIST=$(FLAT_DB)/slice.v \
	  FLAT_TOP_SPEF_slow=$(FLAT_DB)/top.spef FLAT_TOP_SPEF_fast=$(FLAT_DB)/top.spef \
	  FLAT_SLICE_SPEF_slow=$(FLAT_DB)/slice.spef FLAT_SLICE_SPEF_fast=$(FLAT_DB)/slice.spef

# Arguments: design, database, SPEF
define parasitics_estimate
DESIGN=$(1) SDC=constraints/$(1)_func.sdc SLICE_VIEWS=$(SLICE) IN=$(2) OUT=$(3) NUM_CORES=2 TIMING_CORNER=slow \
  timeout 1200 $(CHECK_OPENROAD) scripts/estimate_spef.tcl > $(basename $(3))_spef.log 2>&1 || \
  { tail -n 20 $(basename $(3))_spef.log; exit 1; }
endef

define parasitics_extract
IN=$(2) OUT=$(3) timeout 3600 $(CHECK_OPENROAD) scripts/extract_spef.tcl > $(basename $(3))_spef.log 2>&1 || \
  { tail -n 20 $(basename $(3))_spef.log; exit 1; }
endef

# Clock skew and insertion delay across both levels, from the same sessions
check-clock-skew: $(FLAT_OUT)/func_slow.summary $(FLAT_OUT)/func_fast.summary
	tclsh scripts/check_clock_skew.tcl $(FLAT_OUT)

check-clock-skew-bad:
	$(call expect_failure,clock_skew_pair,tclsh scripts/check_clock_skew.tcl tests/cases/clock_skew,\
	  worst pair across the boundary u_request_queue.head_slice)

# Budget table of the slice ports from the flat timing. BUDGET_BEFORE names
# the commit whose slice constraints held the budgets before the rebudget.
BUDGET_BEFORE ?= HEAD
BUDGET_TABLES ?= $(FLAT)/budget_table.rst

budget-table: $(FLAT_OUT)/func_slow.summary $(FLAT_OUT)/func_fast.summary
	git show $(BUDGET_BEFORE):constraints/llc_slice_func.sdc > $(FLAT)/llc_slice_func_before.sdc
	BEFORE_NAME="constraints/llc_slice_func.sdc at $$(git rev-parse --short $(BUDGET_BEFORE))" \
	AFTER_NAME="constraints/llc_slice_func.sdc at $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- constraints/llc_slice_func.sdc || echo ' with changes')" \
	tclsh scripts/budget_table.tcl $(FLAT)/llc_slice_func_before.sdc constraints/llc_slice_func.sdc \
	  $(FLAT_OUT) $(BUDGET_TABLES)
