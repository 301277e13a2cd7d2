# Top stages

TOP_RUN = DESIGN=llc_top SDC=constraints/llc_top_func.sdc SLICE_VIEWS=$(SLICE) $(OPENROAD)
TOP_ROUTE_RUN = DESIGN=llc_top SDC=constraints/llc_top_func.sdc SLICE_VIEWS=$(SLICE) $(ROUTE_OPENROAD)
SLICE_VIEWS := $(SLICE)/llc_slice.lef $(SLICE)/llc_slice_slow.lib $(SLICE)/llc_slice_fast.lib
# The clock alignment reads the slice's routed tree and parasitics
TOP_CLOCK_INPUTS := flow/llc_top/clock_alignment.tcl flow/llc_top/slice_clock.tcl $(SLICE)/final.odb \
  $(SLICE)/llc_slice_slow.spef $(SLICE)/llc_slice_fast.spef constraints/llc_slice_func.sdc

.PHONY: top-synth top-floorplan top-tapcell top-pdn top-scan top-global-place \
  top-scan-stitch top-repair top-detail-place top-place top-cts top-clock-balance \
  top-scan-restitch top-cts-repair top-global-route top-detail-route top-eco top-final top-gds top-bumps top-picture \
  top-views

top-synth: slice-abstract
	$(call stage,$(TOP)/1_synth.odb,rtl/common/llc_pkg.sv $(RTL_TOP) $(SLICE_VIEWS) \
	  flow/llc_top/config.mk $(SCRIPTS)/synth.tcl constraints/llc_top_func.sdc,\
	  $(call ORFS_SYNTH,llc_top,$(TOP)) && \
	  cp $(TOP)/orfs/results/asap7/llc_top/base/1_synth.odb $(TOP)/1_synth.odb && \
	  cp $(TOP)/orfs/reports/asap7/llc_top/base/synth_stat.txt $(TOP)/1_synth_stat.txt)
	$(call stage,$(TOP)/synth.v,$(TOP)/orfs/results/asap7/llc_top/base/1_2_yosys.v,\
	  cp $(TOP)/orfs/results/asap7/llc_top/base/1_2_yosys.v $(TOP)/synth.v)

top-floorplan: top-synth
	$(call stage,$(TOP)/2_1_floorplan.odb,$(TOP)/1_synth.odb $(SLICE_VIEWS) $(OPEN) \
	  $(SCRIPTS)/floorplan_top.tcl constraints/llc_top_func.sdc,\
	  IN=$(TOP)/1_synth.odb OUT=$(TOP)/2_1_floorplan.odb $(TOP_RUN) $(SCRIPTS)/floorplan_top.tcl)

top-tapcell: top-floorplan
	$(call stage,$(TOP)/2_2_tapcell.odb,$(TOP)/2_1_floorplan.odb $(OPEN) $(SCRIPTS)/tapcell.tcl \
	  constraints/llc_top_func.sdc,\
	  IN=$(TOP)/2_1_floorplan.odb OUT=$(TOP)/2_2_tapcell.odb $(TOP_RUN) $(SCRIPTS)/tapcell.tcl)

top-pdn: top-tapcell
	$(call stage,$(TOP)/2_3_pdn.odb,$(TOP)/2_2_tapcell.odb $(OPEN) $(SCRIPTS)/pdn_top.tcl \
	  constraints/llc_top_func.sdc,\
	  IN=$(TOP)/2_2_tapcell.odb OUT=$(TOP)/2_3_pdn.odb $(TOP_RUN) $(SCRIPTS)/pdn_top.tcl)

top-scan: top-pdn
	$(call stage,$(TOP)/3_1_scan.odb,$(TOP)/2_3_pdn.odb $(OPEN) $(SCRIPTS)/scan.tcl \
	  constraints/llc_top_func.sdc,\
	  IN=$(TOP)/2_3_pdn.odb OUT=$(TOP)/3_1_scan.odb $(TOP_RUN) $(SCRIPTS)/scan.tcl)

top-global-place: top-scan
	$(call stage,$(TOP)/3_2_global_place.odb,$(TOP)/3_1_scan.odb $(OPEN) $(SCRIPTS)/global_place.tcl \
	  $(SCRIPTS)/routing_layers.tcl flow/llc_top/scheduler_anchors.tcl flow/llc_top/middle_anchors.tcl flow/llc_top/placement.tcl constraints/llc_top_func.sdc,\
	  IN=$(TOP)/3_1_scan.odb OUT=$(TOP)/3_2_global_place.odb $(TOP_RUN) $(SCRIPTS)/global_place.tcl)

top-scan-stitch: top-global-place
	$(call stage,$(TOP)/3_3_scan_stitch.odb,$(TOP)/3_2_global_place.odb $(OPEN) \
	  $(SCRIPTS)/scan_stitch.tcl constraints/llc_top_func.sdc,\
	  IN=$(TOP)/3_2_global_place.odb OUT=$(TOP)/3_3_scan_stitch.odb $(TOP_RUN) $(SCRIPTS)/scan_stitch.tcl)

top-repair: top-scan-stitch
	$(call stage,$(TOP)/3_4_repair.odb,$(TOP)/3_3_scan_stitch.odb $(OPEN) $(SCRIPTS)/repair.tcl \
	  $(SCRIPTS)/routing_layers.tcl constraints/llc_top_func.sdc,\
	  IN=$(TOP)/3_3_scan_stitch.odb OUT=$(TOP)/3_4_repair.odb $(TOP_RUN) $(SCRIPTS)/repair.tcl)

top-detail-place: top-repair
	$(call stage,$(TOP)/3_5_detail_place.odb,$(TOP)/3_4_repair.odb $(OPEN) $(SCRIPTS)/detail_place.tcl \
	  $(SCRIPTS)/routing_layers.tcl $(SCRIPTS)/lane_groups.tcl \
	  constraints/llc_top_func.sdc,\
	  IN=$(TOP)/3_4_repair.odb OUT=$(TOP)/3_5_detail_place.odb $(TOP_RUN) $(SCRIPTS)/detail_place.tcl)

top-place: top-detail-place
	$(call stage,$(TOP)/3_place.png,$(TOP)/3_5_detail_place.odb $(OPEN) $(SCRIPTS)/report.tcl \
	  $(SCRIPTS)/routing_layers.tcl $(SCRIPTS)/picture.py constraints/llc_top_func.sdc,\
	  IN=$(TOP)/3_5_detail_place.odb REPORT=$(TOP)/3_place $(TOP_RUN) $(SCRIPTS)/report.tcl && \
	  $(PYTHON_EXE) $(SCRIPTS)/picture.py $(TOP)/3_place.def $(TOP)/3_place.png $(CELL_LEFS) \
	  $(SLICE)/llc_slice.lef)
	@cat $(TOP)/3_place.summary.txt


# Clock tree and routing
# The stage scripts are the slice's. The tree takes each slice's clock pin as
# a sink with the insertion delay of its view.

top-cts: top-detail-place
	$(call stage,$(TOP)/4_0_clock_bands.odb,$(TOP)/3_5_detail_place.odb $(SLICE_VIEWS) $(OPEN) \
	  flow/llc_top/clock_bands.tcl constraints/llc_top_func.sdc,\
	  IN=$(TOP)/3_5_detail_place.odb OUT=$(TOP)/4_0_clock_bands.odb $(TOP_RUN) flow/llc_top/clock_bands.tcl)
	$(call stage,$(TOP)/4_1_cts.odb,$(TOP)/4_0_clock_bands.odb $(SLICE_VIEWS) $(OPEN) \
	  $(SCRIPTS)/clock_tree.tcl $(SCRIPTS)/routing_layers.tcl $(SCRIPTS)/lane_groups.tcl constraints/llc_top_func.sdc,\
	  IN=$(TOP)/4_0_clock_bands.odb OUT=$(TOP)/4_1_cts.odb $(TOP_RUN) $(SCRIPTS)/clock_tree.tcl)

top-clock-balance: top-cts
	$(call stage,$(TOP)/4_2_clock_balance.odb,$(TOP)/4_1_cts.odb $(SLICE_VIEWS) $(OPEN) $(SCRIPTS)/clock_balance.tcl \
	  $(SCRIPTS)/tree_constraints.tcl $(SCRIPTS)/routing_layers.tcl $(SCRIPTS)/lane_groups.tcl $(TOP_CLOCK_INPUTS) constraints/llc_top_func.sdc,\
	  IN=$(TOP)/4_1_cts.odb OUT=$(TOP)/4_2_clock_balance.odb $(TOP_RUN) $(SCRIPTS)/clock_balance.tcl)

top-scan-restitch: top-clock-balance
	$(call stage,$(TOP)/4_3_scan_restitch.odb,$(TOP)/4_2_clock_balance.odb $(OPEN) \
	  $(SCRIPTS)/scan_restitch.tcl constraints/llc_top_func.sdc,\
	  IN=$(TOP)/4_2_clock_balance.odb OUT=$(TOP)/4_3_scan_restitch.odb $(TOP_RUN) $(SCRIPTS)/scan_restitch.tcl)

top-cts-repair: top-scan-restitch
	$(call stage,$(TOP)/4_4_cts_repair.odb,$(TOP)/4_3_scan_restitch.odb $(OPEN) $(SCRIPTS)/tree_repair.tcl \
	  $(SCRIPTS)/tree_constraints.tcl $(SCRIPTS)/routing_layers.tcl $(SCRIPTS)/lane_groups.tcl constraints/llc_top_func.sdc,\
	  IN=$(TOP)/4_3_scan_restitch.odb OUT=$(TOP)/4_4_cts_repair.odb REPORT=$(TOP)/4_cts \
	  $(TOP_RUN) $(SCRIPTS)/tree_repair.tcl)
	@cat $(TOP)/4_cts.summary.txt

top-global-route: top-cts-repair
	$(call stage,$(TOP)/5_1_global_route.odb,$(TOP)/4_4_cts_repair.odb $(OPEN) \
	  $(SCRIPTS)/global_route.tcl $(SCRIPTS)/tree_constraints.tcl $(SCRIPTS)/routing_layers.tcl $(SCRIPTS)/lane_groups.tcl \
	  $(SLICE_VIEWS) $(TOP_CLOCK_INPUTS) constraints/llc_top_func.sdc,\
	  IN=$(TOP)/4_4_cts_repair.odb OUT=$(TOP)/5_1_global_route.odb REPORT=$(TOP)/5_1_global_route \
	  $(TOP_RUN) $(SCRIPTS)/global_route.tcl)
	@cat $(TOP)/5_1_global_route.summary.txt

top-detail-route: top-global-route
	$(call stage,$(TOP)/5_2_detail_route.odb,$(TOP)/5_1_global_route.odb $(OPEN) \
	  $(SCRIPTS)/detail_route.tcl constraints/llc_top_func.sdc,\
	  IN=$(TOP)/5_1_global_route.odb OUT=$(TOP)/5_2_detail_route.odb REPORT=$(TOP)/5_2_detail_route \
	  $(TOP_ROUTE_RUN) $(SCRIPTS)/detail_route.tcl)

# Timing ECO on the extracted routing, with an incremental route
top-eco: top-detail-route
	$(call stage,$(TOP)/5_3_eco.odb,$(TOP)/5_2_detail_route.odb $(SLICE_VIEWS) $(OPEN) $(SCRIPTS)/eco.tcl $(ECO_SCRIPTS) \
	  $(SCRIPTS)/tree_constraints.tcl $(SCRIPTS)/routing_layers.tcl $(SCRIPTS)/lane_groups.tcl constraints/llc_top_func.sdc,\
	  IN=$(TOP)/5_2_detail_route.odb OUT=$(TOP)/5_3_eco.odb REPORT=$(TOP)/5_3_eco \
	  $(TOP_ROUTE_RUN) $(SCRIPTS)/eco.tcl)
	@cat $(TOP)/5_3_eco.summary.txt

top-final: top-eco
	$(call stage,$(TOP)/final.odb,$(TOP)/5_3_eco.odb $(OPEN) $(SCRIPTS)/fill.tcl \
	  constraints/llc_top_func.sdc,\
	  IN=$(TOP)/5_3_eco.odb OUT=$(TOP)/final.odb $(TOP_RUN) $(SCRIPTS)/fill.tcl)

# Supply bumps as sign-off's feed points, from the final grid
top-bumps: top-final
	$(call stage,signoff/llc_top.bumps.toml,$(TOP)/final.odb flow/llc_top/bumps.tcl,\
	  IN=$(TOP)/final.odb OUT=signoff/llc_top.bumps.toml $(OPENROAD) flow/llc_top/bumps.tcl)

# GDS with the eight slices merged from the slice's own GDS
TOP_KLAYOUT_LEFS := $(CELL_LEFS) $(SLICE)/llc_slice.lef

top-gds: top-final slice-gds
	$(call stage,$(TOP)/final.gds,$(TOP)/final.odb $(TOP)/final.def $(CELL_GDS) $(SLICE)/final.gds \
	  $(TOP_KLAYOUT_LEFS),\
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(TOP)/klayout.lyt \
	    --lef-files $(TOP_KLAYOUT_LEFS) --reference-dir $(TOP) && \
	  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=llc_top \
	    -rd in_def=$(TOP)/final.def -rd in_files="$(CELL_GDS) $(SLICE)/final.gds" -rd seal_file="" \
	    -rd out_file=$(TOP)/final.gds -rd tech_file=$(TOP)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py)

# Hand-off views of the top, from its routed database
# The kit's extraction rules have one corner, so one SPEF serves every
# timing corner.
top-views: top-final
	$(call stage,$(TOP)/llc_top.lef,$(TOP)/final.odb $(SCRIPTS)/abstract.tcl,\
	  VIEW=lef IN=$(TOP)/final.odb OUT=$(TOP)/llc_top.lef $(TOP_RUN) $(SCRIPTS)/abstract.tcl)
	$(call stage,$(TOP)/llc_top_netlist.v,$(TOP)/final.odb $(SCRIPTS)/abstract.tcl,\
	  VIEW=verilog IN=$(TOP)/final.odb OUT=$(TOP)/llc_top_netlist.v $(TOP_RUN) $(SCRIPTS)/abstract.tcl)
	$(call stage,$(TOP)/llc_top_parasitics.spef,$(TOP)/final.odb scripts/extract_spef.tcl,\
	  IN=$(TOP)/final.odb OUT=$(TOP)/llc_top_parasitics.spef $(OPENROAD) scripts/extract_spef.tcl)

# Picture of the routed top with its slices, M2 to M7
top-picture: top-gds
	$(call stage,$(TOP)/final.png,$(TOP)/final.gds $(SCRIPTS)/route_picture.py,\
	  $(PYTHON_EXE) $(SCRIPTS)/route_picture.py $(TOP)/final.gds $(TOP)/final.png 7)
