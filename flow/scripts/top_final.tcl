# FINAL TIMING
# The stock report reads the extracted parasitics once for all corners, which left hold at the fast
# corner a few ps off sign-off's; each corner reads them here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(PROJECT_FLOW)/scripts/top_reports.tcl
report_top_timing 6_final
