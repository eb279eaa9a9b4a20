# ------------------------------------------------------------------
# checks.mk   Reset, SLVT share and utilization checks
# ------------------------------------------------------------------

CHECKS_DIR     := build/checks
CHECK_THREADS  ?= 1
CHECK_LIMIT    ?= 600
CHECK_OPENROAD ?= openroad -exit -no_splash -threads $(CHECK_THREADS)
IVERILOG       ?= iverilog
VVP            ?= vvp

.PHONY: reset-x reset-x-bad slvt-share slvt-share-bad utilization utilization-bad

# Runs one check into a log and passes only on exit status 0 with a PASS
# line. $(1) check name, $(2) log, $(3) command.
define run_check_pass
	@mkdir -p $(dir $(2))
	@timeout $(CHECK_LIMIT) $(3) > $(2) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|  |reset_x:|SLVT share|Utilization)' $(2); \
	if [ $$status -ne 0 ] || ! grep -q '^PASS $(1):' $(2); then \
	  echo "$(1): failed with status $$status, log $(2)"; exit 1; fi
endef

# Runs one check on a faulty input and passes only if it reports FAIL.
define run_check_fail
	@mkdir -p $(dir $(2))
	@timeout $(CHECK_LIMIT) $(3) > $(2) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(2); \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL $(1):' $(2); then \
	  echo "$(1): the planted fault was not reported (status $$status), log $(2)"; exit 1; fi
endef

# ------------------------------------------------------------------
# Four-state reset simulation
# ------------------------------------------------------------------

RESET_X_TB     := tb/flc_reset_x_tb.sv
RESET_X_MODELS := $(wildcard rtl/models/*.sv)

# Behavioural models of the three SLVT clock cells that the RTL places.
# The kit has Verilog models for its RVT cells only.
define RESET_X_CELLS
module ICGx8DC_ASAP7_75t_SL (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module AO22x2_ASAP7_75t_SL (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module BUFx12f_ASAP7_75t_SL (output Y, input A);
  assign Y = A;
endmodule
endef
export RESET_X_CELLS

# Compiles the bench. $(1) folder, $(2) RTL files
define reset_x_build
	@test -n "$(2)" || { echo "reset-x: no RTL files (design.json missing or without files)"; exit 1; }
	@mkdir -p $(1)
	@printf '%s\n' "$$RESET_X_CELLS" > $(1)/cells.sv
	@$(IVERILOG) -g2012 -s flc_reset_x_tb -o $(1)/reset_x.vvp $(1)/cells.sv $(RESET_X_MODELS) $(2) $(RESET_X_TB) \
	  > $(1)/compile.log 2>&1 || { grep -v 'sorry: constant selects' $(1)/compile.log; echo "reset-x: compile failed"; exit 1; }
endef

reset-x:
	$(call reset_x_build,$(CHECKS_DIR)/reset_x,$(RTL_FILES))
	$(call run_check_pass,reset_x,$(CHECKS_DIR)/reset_x/sim.log,$(VVP) -n $(CHECKS_DIR)/reset_x/reset_x.vvp)

# A copy of the RTL in which the port B egress sequencer's active flag has
# lost its reset. b_tx_valid must then be unknown after reset.
RESET_X_BAD_DIR := $(CHECKS_DIR)/reset_x_bad
RESET_X_BAD_RTL := $(addprefix $(RESET_X_BAD_DIR)/,$(RTL_FILES))

reset-x-bad:
	@mkdir -p $(RESET_X_BAD_DIR)
	@cp --parents $(RTL_FILES) $(RESET_X_BAD_DIR)/
	@sed -i '0,/seq_active *<= *1.b0;/{//d}' $(RESET_X_BAD_DIR)/rtl/flc_tx_std.sv
	@test "$$(diff rtl/flc_tx_std.sv $(RESET_X_BAD_DIR)/rtl/flc_tx_std.sv | grep -c '^<')" = 1 || \
	  { echo "reset-x-bad: the fault could not be planted in flc_tx_std.sv"; exit 1; }
	$(call reset_x_build,$(RESET_X_BAD_DIR),$(RESET_X_BAD_RTL))
	$(call run_check_fail,reset_x,$(RESET_X_BAD_DIR)/sim.log,$(VVP) -n $(RESET_X_BAD_DIR)/reset_x.vvp)
	@grep -q 'b_tx_valid unknown' $(RESET_X_BAD_DIR)/sim.log || \
	  { echo "reset-x-bad: b_tx_valid was not reported"; exit 1; }
	@grep -E '^reset_x: [ab]_tx_' $(RESET_X_BAD_DIR)/sim.log
	@echo "reset-x-bad: planted fault detected"

# ------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------

SLVT_ODB       ?= $(BUILD_DIR)/9_final.odb
SLVT_FAULT_DIR := $(CHECKS_DIR)/slvt_fault
SLVT_FAULT_ODB := $(SLVT_FAULT_DIR)/slvt_fault.odb

slvt-share:
	$(call run_check_pass,slvt_share,$(CHECKS_DIR)/slvt_share.log,env SLVT_ODB=$(SLVT_ODB) $(CHECK_OPENROAD) scripts/slvt_share.tcl)

# The database of slvt-share with RVT and LVT logic cells moved to their
# SLVT twins, in instance order, until 40% of the counted cells are SLVT.
define SLVT_FAULT
read_db $$::env(SLVT_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
set logic {}
set slvt  0
foreach inst [$$block getInsts] {
  set master [$$inst getMaster]
  if {[$$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {[string match *_ASAP7_75t_SL [$$master getName]]} {
    incr slvt
  } else {
    lappend logic $$inst
  }
}
set wanted [expr {int(ceil(0.40 * ($$slvt + [llength $$logic])))}]
set swapped 0
foreach inst $$logic {
  if {$$slvt >= $$wanted} {
    break
  }
  set twin [$$db findMaster [regsub {_ASAP7_75t_(L|R)$$} [[$$inst getMaster] getName] _ASAP7_75t_SL]]
  if {$$twin ne "NULL" && [$$inst swapMaster $$twin]} {
    incr slvt
    incr swapped
  }
}
if {$$slvt < $$wanted} {
  error "only $$slvt of $$wanted cells could be made SLVT"
}
puts "slvt fault: $$swapped cells swapped to SLVT"
write_db $$::env(SLVT_FAULT_ODB)
endef
export SLVT_FAULT

slvt-share-bad:
	@mkdir -p $(SLVT_FAULT_DIR)
	@printf '%s\n' "$$SLVT_FAULT" > $(SLVT_FAULT_DIR)/slvt_fault.tcl
	@env SLVT_ODB=$(SLVT_ODB) SLVT_FAULT_ODB=$(SLVT_FAULT_ODB) timeout $(CHECK_LIMIT) \
	  $(CHECK_OPENROAD) $(SLVT_FAULT_DIR)/slvt_fault.tcl > $(SLVT_FAULT_DIR)/slvt_fault.log 2>&1 || \
	  { tail -5 $(SLVT_FAULT_DIR)/slvt_fault.log; echo "slvt-share-bad: the faulty database was not written"; exit 1; }
	@grep '^slvt fault' $(SLVT_FAULT_DIR)/slvt_fault.log
	$(call run_check_fail,slvt_share,$(SLVT_FAULT_DIR)/slvt_share.log,env SLVT_ODB=$(SLVT_FAULT_ODB) $(CHECK_OPENROAD) scripts/slvt_share.tcl)
	@rm -f $(SLVT_FAULT_ODB)
	@echo "slvt-share-bad: planted fault detected"

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

UTIL_FLOORPLAN_ODB ?= $(BUILD_DIR)/2_floorplan.odb
UTIL_FINAL_ODB     ?= $(BUILD_DIR)/9_final.odb
UTIL_FAULT_DIR     := $(CHECKS_DIR)/utilization_fault
UTIL_FAULT_ODB     := $(UTIL_FAULT_DIR)/utilization_fault.odb

# The floorplan is held to its target and the final figure is reported.
utilization:
	$(call run_check_pass,utilization,$(CHECKS_DIR)/utilization_floorplan.log,env UTIL_ODB=$(UTIL_FLOORPLAN_ODB) UTIL_CHECK=1 $(CHECK_OPENROAD) scripts/utilization.tcl)
	$(call run_check_pass,utilization,$(CHECKS_DIR)/utilization_final.log,env UTIL_ODB=$(UTIL_FINAL_ODB) UTIL_CHECK=0 $(CHECK_OPENROAD) scripts/utilization.tcl)

# The floorplan with its core cut by 4% of its height at the north edge,
# which raises the utilization by about two points.
define UTIL_FAULT
read_db $$::env(UTIL_ODB)
set block [ord::get_db_block]
set core  [$$block getCoreArea]
set cut   [expr {int(0.04 * [$$core dy])}]
$$block setCoreArea [odb::new_Rect [$$core xMin] [$$core yMin] [$$core xMax] [expr {[$$core yMax] - $$cut}]]
puts "utilization fault: core height [$$core dy] cut by $$cut dbu"
write_db $$::env(UTIL_FAULT_ODB)
endef
export UTIL_FAULT

utilization-bad:
	@mkdir -p $(UTIL_FAULT_DIR)
	@printf '%s\n' "$$UTIL_FAULT" > $(UTIL_FAULT_DIR)/utilization_fault.tcl
	@env UTIL_ODB=$(UTIL_FLOORPLAN_ODB) UTIL_FAULT_ODB=$(UTIL_FAULT_ODB) timeout $(CHECK_LIMIT) \
	  $(CHECK_OPENROAD) $(UTIL_FAULT_DIR)/utilization_fault.tcl > $(UTIL_FAULT_DIR)/utilization_fault.log 2>&1 || \
	  { tail -5 $(UTIL_FAULT_DIR)/utilization_fault.log; echo "utilization-bad: the faulty database was not written"; exit 1; }
	@grep '^utilization fault' $(UTIL_FAULT_DIR)/utilization_fault.log
	$(call run_check_fail,utilization,$(UTIL_FAULT_DIR)/utilization.log,env UTIL_ODB=$(UTIL_FAULT_ODB) UTIL_CHECK=1 $(CHECK_OPENROAD) scripts/utilization.tcl)
	@rm -f $(UTIL_FAULT_ODB)
	@echo "utilization-bad: planted fault detected"

# ------------------------------------------------------------------
# Drop estimate at placement
# ------------------------------------------------------------------

IR_ODB        ?= $(BUILD_DIR)/4_place.odb
IR_FAULT_DIR  := $(CHECKS_DIR)/ir_fault
IR_FAULT_GRID := $(IR_FAULT_DIR)/pdn_grid_fault.tcl

# An estimate ahead of routing; sign-off judges the drop of the final
# layout.
.PHONY: ir-estimate ir-estimate-bad
ir-estimate:
	$(call run_check_pass,ir_estimate,$(CHECKS_DIR)/ir_estimate/ir_estimate.log,env IR_ODB=$(IR_ODB) BUILD_DIR=$(CHECKS_DIR)/ir_estimate $(CHECK_OPENROAD) scripts/ir_estimate.tcl)

# The placed database with its grid rebuilt without the lower half of
# the strengthening: M5 straps 5.4 um apart and no straps of the macro
# grids (the estimate read 3.41% and 3.20% so on release 1.0.1's
# placement).
ir-estimate-bad:
	@mkdir -p $(IR_FAULT_DIR)
	@sed -e 's/-layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 /-layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 /' \
	     -e '/^add_pdn_stripe -grid \(staging\|retry\) /d' \
	     flow/pdn_grid.tcl > $(IR_FAULT_GRID)
	@test "$$(diff flow/pdn_grid.tcl $(IR_FAULT_GRID) | grep -c '^[<>]')" = 7 || { echo "ir-estimate-bad: the fault was not planted"; exit 1; }
	$(call run_check_fail,ir_estimate,$(IR_FAULT_DIR)/ir_estimate.log,env IR_ODB=$(IR_ODB) IR_GRID=1 IR_GRID_FILE=$(IR_FAULT_GRID) BUILD_DIR=$(IR_FAULT_DIR) $(CHECK_OPENROAD) scripts/ir_estimate.tcl)
	@grep -q 'worst drop' $(IR_FAULT_DIR)/ir_estimate.log || { echo "ir-estimate-bad: the estimate failed before judging the drop"; exit 1; }
	@echo "ir-estimate-bad: planted fault detected"
