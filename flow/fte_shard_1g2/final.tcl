# release 1.0's final stage of the shard, with the grade's setup; the GDS also
# takes the SLVT cells' LEF and layout
source flow/grade/stage.tcl
run_release_stage flow/fte_shard/final.tcl [list \
  "foreach vt \{R L\} \{" "foreach vt \{R L SL\} \{" \
  "--gds \$platform/gds/asap7sc7p5t_28_L_220121a.gds" \
  "--gds \$platform/gds/asap7sc7p5t_28_L_220121a.gds --gds \$platform/gds/asap7sc7p5t_28_SL_220121a.gds"]
