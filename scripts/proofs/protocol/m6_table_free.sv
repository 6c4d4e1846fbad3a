// Remap table with free outputs in place of the banks, for the redirect proof; it sends no commit marker.
module m6_table_free (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         check_reset_n,
  input  logic         scan_en,
  output logic         init_busy,
  input  logic         front_hold,
  input  logic         head_valid,
  input  logic         head_late,
  input  logic [11:0]  head_set,
  input  logic         held_valid,
  input  logic [11:0]  held_set,
  output logic         head_advance,
  output logic         slot_table,
  output logic         slot_commit,
  output logic [11:0]  slot_set,
  output logic [127:0] stage2_row,
  input  logic         tbl_req,
  input  logic         tbl_write,
  input  logic [11:0]  tbl_set,
  input  logic [127:0] tbl_wdata,
  output logic         tbl_grant,
  output logic         tbl_rvalid,
  output logic [127:0] tbl_rdata,
  input  logic         apb_tbl_req,
  input  logic         apb_tbl_write,
  input  logic [11:0]  apb_tbl_set,
  input  logic [127:0] apb_tbl_wdata,
  output logic         apb_tbl_grant,
  output logic         apb_tbl_rvalid,
  output logic [127:0] apb_tbl_rdata
);

  assign init_busy = $anyseq;
  assign head_advance = $anyseq;
  assign slot_table = $anyseq;
  assign slot_commit = 1'b0;
  assign slot_set = $anyseq;
  assign stage2_row = $anyseq;
  assign tbl_grant = $anyseq;
  assign tbl_rvalid = $anyseq;
  assign tbl_rdata = $anyseq;
  assign apb_tbl_grant = $anyseq;
  assign apb_tbl_rvalid = $anyseq;
  assign apb_tbl_rdata = $anyseq;

endmodule
