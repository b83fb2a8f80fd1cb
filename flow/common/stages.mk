# Stage machinery shared by both levels

.PHONY: FORCE
FORCE:

comma := ,

# A stamp holds the sums of a stage's input files and the text of its
# settings. It is rewritten only when they change, so a stage reruns when
# the content of its inputs changes and never for a date alone.
# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); printf '%s\n' $(foreach word,$(3),'$(word)'); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "inputs changed: $$@"; fi
endef

# Write a layout database as DEF: $(call odb_to_def,ODB,DEF)
odb_to_def = mkdir -p $(dir $(2)) && DEF_IN=$(abspath $(1)) DEF_OUT=$(abspath $(2)) $(pnr_script) flow/common/write_def.tcl

# Draw a DEF into a picture: $(call def_to_image,DEF,PNG,LEF_FILES)
def_to_image = IMAGE_DEF=$(abspath $(1)) IMAGE_OUT=$(abspath $(2)) IMAGE_LEFS="$(3)" $(view_script) flow/common/save_image.tcl

# Time a saved stage at the slow corner: $(call stage_report,ODB,OUT_DIR,TITLE,LIBS)
stage_report = mkdir -p $(2) && REPORT_ODB=$(abspath $(1)) REPORT_OUT=$(abspath $(2)) REPORT_TITLE="$(3)" REPORT_LIBS="$(4)" \
  $(pnr_script) flow/common/report_stage.tcl > $(2)/report.log 2>&1 || { tail -20 $(2)/report.log; exit 1; }

# Hold a layout to the floorplan and scan targets:
# $(call check_targets,ODB_OR_DEF,TARGETS,LABEL,LEFS,FLOW_TOP_LAYER)
check_targets = CHECK_DB=$(abspath $(1)) CHECK_TARGETS=$(abspath $(2)) CHECK_LABEL=$(3) CHECK_LEFS="$(4)" \
  $(if $(5),CHECK_ROUTING_LAYER=$(5)) \
  $(pnr_script) flow/common/check_targets.tcl
