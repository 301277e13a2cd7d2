# Slice stages

SLICE_RUN = DESIGN=llc_slice SDC=constraints/llc_slice_func.sdc $(OPENROAD)

.PHONY: slice-synth slice-floorplan slice-tapcell slice-pdn slice-scan \
  slice-global-place slice-scan-stitch slice-repair slice-detail-place slice-place \
  slice-abstract

slice-synth:
	$(call stage,$(SLICE)/1_synth.odb,$(RTL_COMMON) $(RTL_SLICE) flow/llc_slice/config.mk \
	  $(SCRIPTS)/synth.tcl constraints/llc_slice_func.sdc,\
	  $(call ORFS_SYNTH,llc_slice,$(SLICE)) && \
	  cp $(SLICE)/orfs/results/asap7/llc_slice/base/1_synth.odb $(SLICE)/1_synth.odb && \
	  cp $(SLICE)/orfs/reports/asap7/llc_slice/base/synth_stat.txt $(SLICE)/1_synth_stat.txt)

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
	  $(SCRIPTS)/routing_layers.tcl \
	  constraints/llc_slice_func.sdc,\
	  IN=$(SLICE)/3_4_repair.odb OUT=$(SLICE)/3_5_detail_place.odb $(SLICE_RUN) $(SCRIPTS)/detail_place.tcl)

slice-place: slice-detail-place
	$(call stage,$(SLICE)/3_place.png,$(SLICE)/3_5_detail_place.odb $(OPEN) $(SCRIPTS)/report.tcl \
	  $(SCRIPTS)/routing_layers.tcl $(SCRIPTS)/picture.py constraints/llc_slice_func.sdc,\
	  IN=$(SLICE)/3_5_detail_place.odb REPORT=$(SLICE)/3_place $(SLICE_RUN) $(SCRIPTS)/report.tcl && \
	  $(PYTHON_EXE) $(SCRIPTS)/picture.py $(SLICE)/3_place.def $(SLICE)/3_place.png $(CELL_LEFS) $(SRAM_LEFS))
	@cat $(SLICE)/3_place.summary.txt

# Slice abstract for the top, each view in a session of its own. The Liberty
# views come from the placed slice with ideal clocks.
SLICE_VIEW_INPUTS := $(SLICE)/3_5_detail_place.odb $(OPEN) $(SCRIPTS)/abstract.tcl constraints/llc_slice_func.sdc

slice-abstract: slice-place
	$(call stage,$(SLICE)/llc_slice.lef,$(SLICE_VIEW_INPUTS),\
	  VIEW=lef IN=$(SLICE)/3_5_detail_place.odb OUT=$(SLICE)/llc_slice.lef $(SLICE_RUN) $(SCRIPTS)/abstract.tcl)
	$(call stage,$(SLICE)/llc_slice_slow.lib,$(SLICE_VIEW_INPUTS),\
	  VIEW=slow IN=$(SLICE)/3_5_detail_place.odb OUT=$(SLICE)/llc_slice_slow.lib $(SLICE_RUN) $(SCRIPTS)/abstract.tcl)
	$(call stage,$(SLICE)/llc_slice_fast.lib,$(SLICE_VIEW_INPUTS),\
	  VIEW=fast IN=$(SLICE)/3_5_detail_place.odb OUT=$(SLICE)/llc_slice_fast.lib $(SLICE_RUN) $(SCRIPTS)/abstract.tcl)
	$(call stage,$(SLICE)/llc_slice_typical.lib,$(SLICE_VIEW_INPUTS),\
	  VIEW=typical IN=$(SLICE)/3_5_detail_place.odb OUT=$(SLICE)/llc_slice_typical.lib $(SLICE_RUN) $(SCRIPTS)/abstract.tcl)

