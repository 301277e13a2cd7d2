# Top stages

TOP_RUN = DESIGN=llc_top SDC=constraints/llc_top_func.sdc SLICE_VIEWS=$(SLICE) $(OPENROAD)
SLICE_VIEWS := $(SLICE)/llc_slice.lef $(SLICE)/llc_slice_slow.lib $(SLICE)/llc_slice_fast.lib

.PHONY: top-synth top-floorplan top-tapcell top-pdn top-scan top-global-place \
  top-scan-stitch top-repair top-detail-place top-place

top-synth: slice-abstract
	$(call stage,$(TOP)/1_synth.odb,rtl/common/llc_pkg.sv $(RTL_TOP) $(SLICE_VIEWS) \
	  flow/llc_top/config.mk $(SCRIPTS)/synth.tcl constraints/llc_top_func.sdc,\
	  $(call ORFS_SYNTH,llc_top,$(TOP)) && \
	  cp $(TOP)/orfs/results/asap7/llc_top/base/1_synth.odb $(TOP)/1_synth.odb && \
	  cp $(TOP)/orfs/reports/asap7/llc_top/base/synth_stat.txt $(TOP)/1_synth_stat.txt)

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
	  $(SCRIPTS)/routing_layers.tcl flow/llc_top/merge_placement.tcl constraints/llc_top_func.sdc,\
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
	  $(SCRIPTS)/routing_layers.tcl \
	  constraints/llc_top_func.sdc,\
	  IN=$(TOP)/3_4_repair.odb OUT=$(TOP)/3_5_detail_place.odb $(TOP_RUN) $(SCRIPTS)/detail_place.tcl)

top-place: top-detail-place
	$(call stage,$(TOP)/3_place.png,$(TOP)/3_5_detail_place.odb $(OPEN) $(SCRIPTS)/report.tcl \
	  $(SCRIPTS)/routing_layers.tcl $(SCRIPTS)/picture.py constraints/llc_top_func.sdc,\
	  IN=$(TOP)/3_5_detail_place.odb REPORT=$(TOP)/3_place $(TOP_RUN) $(SCRIPTS)/report.tcl && \
	  $(PYTHON_EXE) $(SCRIPTS)/picture.py $(TOP)/3_place.def $(TOP)/3_place.png $(CELL_LEFS) \
	  $(SLICE)/llc_slice.lef)
	@cat $(TOP)/3_place.summary.txt

