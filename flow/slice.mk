# Slice stages

SLICE_RUN = DESIGN=llc_slice SDC=constraints/llc_slice_func.sdc $(OPENROAD)
SLICE_ROUTE_RUN = DESIGN=llc_slice SDC=constraints/llc_slice_func.sdc $(ROUTE_OPENROAD)

.PHONY: slice-synth slice-floorplan slice-tapcell slice-pdn slice-scan \
  slice-global-place slice-scan-stitch slice-repair slice-detail-place slice-place \
  slice-abstract slice-cts slice-clock-balance slice-scan-restitch slice-cts-repair slice-global-route slice-detail-route \
  slice-eco slice-final slice-gds slice-views slice-picture

slice-synth:
	$(call stage,$(SLICE)/1_synth.odb,$(RTL_COMMON) $(RTL_SLICE) flow/llc_slice/config.mk \
	  $(SCRIPTS)/synth.tcl constraints/llc_slice_func.sdc,\
	  $(call ORFS_SYNTH,llc_slice,$(SLICE)) && \
	  cp $(SLICE)/orfs/results/asap7/llc_slice/base/1_synth.odb $(SLICE)/1_synth.odb && \
	  cp $(SLICE)/orfs/reports/asap7/llc_slice/base/synth_stat.txt $(SLICE)/1_synth_stat.txt)
	$(call stage,$(SLICE)/synth.v,$(SLICE)/orfs/results/asap7/llc_slice/base/1_2_yosys.v,\
	  cp $(SLICE)/orfs/results/asap7/llc_slice/base/1_2_yosys.v $(SLICE)/synth.v)

slice-floorplan: slice-synth
	$(call stage,$(SLICE)/2_1_floorplan.odb,$(SLICE)/1_synth.odb $(OPEN) $(SCRIPTS)/floorplan_slice.tcl \
	  constraints/llc_slice_func.sdc,\
	  IN=$(SLICE)/1_synth.odb OUT=$(SLICE)/2_1_floorplan.odb $(SLICE_RUN) $(SCRIPTS)/floorplan_slice.tcl)

slice-tapcell: slice-floorplan
	$(call stage,$(SLICE)/2_2_tapcell.odb,$(SLICE)/2_1_floorplan.odb $(OPEN) $(SCRIPTS)/tapcell.tcl \
	  constraints/llc_slice_func.sdc,\
	  IN=$(SLICE)/2_1_floorplan.odb OUT=$(SLICE)/2_2_tapcell.odb $(SLICE_RUN) $(SCRIPTS)/tapcell.tcl)

slice-pdn: slice-tapcell
	$(call stage,$(SLICE)/2_3_pdn.odb,$(SLICE)/2_2_tapcell.odb $(OPEN) $(SCRIPTS)/pdn_slice.tcl \
	  constraints/llc_slice_func.sdc,\
	  IN=$(SLICE)/2_2_tapcell.odb OUT=$(SLICE)/2_3_pdn.odb $(SLICE_RUN) $(SCRIPTS)/pdn_slice.tcl)

slice-scan: slice-pdn
	$(call stage,$(SLICE)/3_1_scan.odb,$(SLICE)/2_3_pdn.odb $(OPEN) $(SCRIPTS)/scan.tcl \
	  constraints/llc_slice_func.sdc,\
	  IN=$(SLICE)/2_3_pdn.odb OUT=$(SLICE)/3_1_scan.odb $(SLICE_RUN) $(SCRIPTS)/scan.tcl)

slice-global-place: slice-scan
	$(call stage,$(SLICE)/3_2_global_place.odb,$(SLICE)/3_1_scan.odb $(OPEN) $(SCRIPTS)/global_place.tcl \
	  $(SCRIPTS)/routing_layers.tcl constraints/llc_slice_func.sdc,\
	  IN=$(SLICE)/3_1_scan.odb OUT=$(SLICE)/3_2_global_place.odb $(SLICE_RUN) $(SCRIPTS)/global_place.tcl)

slice-scan-stitch: slice-global-place
	$(call stage,$(SLICE)/3_3_scan_stitch.odb,$(SLICE)/3_2_global_place.odb $(OPEN) \
	  $(SCRIPTS)/scan_stitch.tcl constraints/llc_slice_func.sdc,\
	  IN=$(SLICE)/3_2_global_place.odb OUT=$(SLICE)/3_3_scan_stitch.odb $(SLICE_RUN) $(SCRIPTS)/scan_stitch.tcl)

slice-repair: slice-scan-stitch
	$(call stage,$(SLICE)/3_4_repair.odb,$(SLICE)/3_3_scan_stitch.odb $(OPEN) $(SCRIPTS)/repair.tcl \
	  $(SCRIPTS)/routing_layers.tcl constraints/llc_slice_func.sdc,\
	  IN=$(SLICE)/3_3_scan_stitch.odb OUT=$(SLICE)/3_4_repair.odb $(SLICE_RUN) $(SCRIPTS)/repair.tcl)

slice-detail-place: slice-repair
	$(call stage,$(SLICE)/3_5_detail_place.odb,$(SLICE)/3_4_repair.odb $(OPEN) $(SCRIPTS)/detail_place.tcl \
	  $(SCRIPTS)/routing_layers.tcl $(SCRIPTS)/lane_groups.tcl \
	  constraints/llc_slice_func.sdc,\
	  IN=$(SLICE)/3_4_repair.odb OUT=$(SLICE)/3_5_detail_place.odb $(SLICE_RUN) $(SCRIPTS)/detail_place.tcl)

slice-place: slice-detail-place
	$(call stage,$(SLICE)/3_place.png,$(SLICE)/3_5_detail_place.odb $(OPEN) $(SCRIPTS)/report.tcl \
	  $(SCRIPTS)/routing_layers.tcl $(SCRIPTS)/picture.py constraints/llc_slice_func.sdc,\
	  IN=$(SLICE)/3_5_detail_place.odb REPORT=$(SLICE)/3_place $(SLICE_RUN) $(SCRIPTS)/report.tcl && \
	  $(PYTHON_EXE) $(SCRIPTS)/picture.py $(SLICE)/3_place.def $(SLICE)/3_place.png $(CELL_LEFS) $(SRAM_LEFS))
	@cat $(SLICE)/3_place.summary.txt

# Clock tree and routing

slice-cts: slice-detail-place
	$(call stage,$(SLICE)/4_1_cts.odb,$(SLICE)/3_5_detail_place.odb $(OPEN) $(SCRIPTS)/clock_tree.tcl \
	  $(SCRIPTS)/routing_layers.tcl $(SCRIPTS)/lane_groups.tcl constraints/llc_slice_func.sdc,\
	  IN=$(SLICE)/3_5_detail_place.odb OUT=$(SLICE)/4_1_cts.odb $(SLICE_RUN) $(SCRIPTS)/clock_tree.tcl)

slice-clock-balance: slice-cts
	$(call stage,$(SLICE)/4_2_clock_balance.odb,$(SLICE)/4_1_cts.odb $(OPEN) $(SCRIPTS)/clock_balance.tcl \
	  $(SCRIPTS)/tree_constraints.tcl $(SCRIPTS)/routing_layers.tcl $(SCRIPTS)/lane_groups.tcl constraints/llc_slice_func.sdc,\
	  IN=$(SLICE)/4_1_cts.odb OUT=$(SLICE)/4_2_clock_balance.odb $(SLICE_RUN) $(SCRIPTS)/clock_balance.tcl)

slice-scan-restitch: slice-clock-balance
	$(call stage,$(SLICE)/4_3_scan_restitch.odb,$(SLICE)/4_2_clock_balance.odb $(OPEN) \
	  $(SCRIPTS)/scan_restitch.tcl constraints/llc_slice_func.sdc,\
	  IN=$(SLICE)/4_2_clock_balance.odb OUT=$(SLICE)/4_3_scan_restitch.odb $(SLICE_RUN) $(SCRIPTS)/scan_restitch.tcl)

slice-cts-repair: slice-scan-restitch
	$(call stage,$(SLICE)/4_4_cts_repair.odb,$(SLICE)/4_3_scan_restitch.odb $(OPEN) $(SCRIPTS)/tree_repair.tcl \
	  $(SCRIPTS)/tree_constraints.tcl $(SCRIPTS)/routing_layers.tcl $(SCRIPTS)/lane_groups.tcl constraints/llc_slice_func.sdc,\
	  IN=$(SLICE)/4_3_scan_restitch.odb OUT=$(SLICE)/4_4_cts_repair.odb REPORT=$(SLICE)/4_cts \
	  $(SLICE_RUN) $(SCRIPTS)/tree_repair.tcl)
	@cat $(SLICE)/4_cts.summary.txt

slice-global-route: slice-cts-repair
	$(call stage,$(SLICE)/5_1_global_route.odb,$(SLICE)/4_4_cts_repair.odb $(OPEN) \
	  $(SCRIPTS)/global_route.tcl $(SCRIPTS)/tree_constraints.tcl $(SCRIPTS)/routing_layers.tcl $(SCRIPTS)/lane_groups.tcl \
	  constraints/llc_slice_func.sdc,\
	  IN=$(SLICE)/4_4_cts_repair.odb OUT=$(SLICE)/5_1_global_route.odb REPORT=$(SLICE)/5_1_global_route \
	  $(SLICE_RUN) $(SCRIPTS)/global_route.tcl)
	@cat $(SLICE)/5_1_global_route.summary.txt

slice-detail-route: slice-global-route
	$(call stage,$(SLICE)/5_2_detail_route.odb,$(SLICE)/5_1_global_route.odb $(OPEN) \
	  $(SCRIPTS)/detail_route.tcl constraints/llc_slice_func.sdc,\
	  IN=$(SLICE)/5_1_global_route.odb OUT=$(SLICE)/5_2_detail_route.odb REPORT=$(SLICE)/5_2_detail_route \
	  $(SLICE_ROUTE_RUN) $(SCRIPTS)/detail_route.tcl)

# Timing ECO on the extracted routing, with an incremental route
ECO_SCRIPTS := $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/eco_after.tcl $(SCRIPTS)/eco_figures.tcl $(SCRIPTS)/eco_vt.tcl \
  $(SCRIPTS)/clock_sinks.tcl

slice-eco: slice-detail-route
	$(call stage,$(SLICE)/5_3_eco.odb,$(SLICE)/5_2_detail_route.odb $(OPEN) $(SCRIPTS)/eco.tcl $(ECO_SCRIPTS) \
	  $(SCRIPTS)/tree_constraints.tcl $(SCRIPTS)/routing_layers.tcl $(SCRIPTS)/lane_groups.tcl constraints/llc_slice_func.sdc,\
	  IN=$(SLICE)/5_2_detail_route.odb OUT=$(SLICE)/5_3_eco.odb REPORT=$(SLICE)/5_3_eco \
	  $(SLICE_ROUTE_RUN) $(SCRIPTS)/eco.tcl)
	@cat $(SLICE)/5_3_eco.summary.txt

slice-final: slice-eco
	$(call stage,$(SLICE)/final.odb,$(SLICE)/5_3_eco.odb $(OPEN) $(SCRIPTS)/fill.tcl \
	  constraints/llc_slice_func.sdc,\
	  IN=$(SLICE)/5_3_eco.odb OUT=$(SLICE)/final.odb $(SLICE_RUN) $(SCRIPTS)/fill.tcl)

# GDS
# The cells' layouts are merged into the routed DEF as ORFS does. The
# platform has no layout for the fakeram SRAMs, so they stay empty cells
# (GDS_ALLOW_EMPTY, the platform's own setting) and their LEF is the only
# view. KLayout finds the LEFs relative to the DEF's folder.
KLAYOUT_LEFS := $(CELL_LEFS) $(SRAM_LEFS)
CELL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

slice-gds: slice-final
	$(call stage,$(SLICE)/final.gds,$(SLICE)/final.odb $(SLICE)/final.def $(CELL_GDS) $(KLAYOUT_LEFS),\
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(SLICE)/klayout.lyt \
	    --lef-files $(KLAYOUT_LEFS) --reference-dir $(SLICE) && \
	  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=llc_slice \
	    -rd in_def=$(SLICE)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	    -rd out_file=$(SLICE)/final.gds -rd tech_file=$(SLICE)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py)

# Abstract views for the top, each view in a session of its own
# The views come from the routed slice where build/llc_slice/final.odb exists,
# and else from the placed one with ideal clocks, which is what CI builds.
# A routed slice's views are timed on its extracted parasitics, which are
# kept as SPEF for each corner. SLICE_VIEW_DB on make's command line picks
# the database.
SLICE_VIEW_DB ?= $(if $(wildcard $(SLICE)/final.odb),$(SLICE)/final.odb,$(SLICE)/3_5_detail_place.odb)
SLICE_VIEW_INPUTS = $(OPEN) $(SCRIPTS)/abstract.tcl $(SCRIPTS)/tree_constraints.tcl constraints/llc_slice_func.sdc

define slice_views
	$(call stage,$(SLICE)/llc_slice.lef,$(1) $(SLICE_VIEW_INPUTS),\
	  VIEW=lef IN=$(1) OUT=$(SLICE)/llc_slice.lef $(SLICE_RUN) $(SCRIPTS)/abstract.tcl)
	$(call stage,$(SLICE)/llc_slice_slow.lib,$(1) $(SLICE_VIEW_INPUTS),\
	  VIEW=slow IN=$(1) OUT=$(SLICE)/llc_slice_slow.lib \
	  $(if $(filter %final.odb,$(1)),SPEF=$(SLICE)/llc_slice_slow.spef) $(SLICE_RUN) $(SCRIPTS)/abstract.tcl)
	$(call stage,$(SLICE)/llc_slice_fast.lib,$(1) $(SLICE_VIEW_INPUTS),\
	  VIEW=fast IN=$(1) OUT=$(SLICE)/llc_slice_fast.lib \
	  $(if $(filter %final.odb,$(1)),SPEF=$(SLICE)/llc_slice_fast.spef) $(SLICE_RUN) $(SCRIPTS)/abstract.tcl)
	$(call stage,$(SLICE)/llc_slice_typical.lib,$(1) $(SLICE_VIEW_INPUTS),\
	  VIEW=typical IN=$(1) OUT=$(SLICE)/llc_slice_typical.lib \
	  $(if $(filter %final.odb,$(1)),SPEF=$(SLICE)/llc_slice_typical.spef) $(SLICE_RUN) $(SCRIPTS)/abstract.tcl)
	$(call stage,$(SLICE)/llc_slice_netlist.v,$(1) $(SLICE_VIEW_INPUTS),\
	  VIEW=verilog IN=$(1) OUT=$(SLICE)/llc_slice_netlist.v $(SLICE_RUN) $(SCRIPTS)/abstract.tcl)
endef

slice-abstract: slice-place
	$(call slice_views,$(SLICE_VIEW_DB))

slice-views: slice-final
	$(call slice_views,$(SLICE)/final.odb)

# Picture of the routed slice, M2 to M5
slice-picture: slice-gds
	$(call stage,$(SLICE)/final.png,$(SLICE)/final.gds $(SCRIPTS)/route_picture.py,\
	  $(PYTHON_EXE) $(SCRIPTS)/route_picture.py $(SLICE)/final.gds $(SLICE)/final.png 5)
