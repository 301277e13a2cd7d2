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

.PHONY: checks checks-bad check-reset-x check-reset-x-bad check-ir-split check-ir-split-bad \
  check-cells check-cells-bad

checks: check-reset-x check-cells check-ir-split
checks-bad: check-reset-x-bad check-cells-bad check-ir-split-bad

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
