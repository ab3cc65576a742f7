// Receiver of the report port, on rising edges of rpt_clk
`timescale 1ns/1ps
module report_monitor (
  input logic        rpt_clk,
  input logic        rpt_valid,
  input logic [15:0] rpt_data
);

  bit enable = 1'b0;
  int errors = 0;

  // finished reports, flattened, with their lengths and first-word edges
  bit [15:0] words [$];
  int lengths [$];
  realtime first_times [$];
  int received = 0;

  bit [15:0] current [$];
  realtime current_time;

  // partial report when the receiver is switched off by a reset
  task automatic stop();
    enable = 1'b0;
    current.delete();
  endtask

  always @(posedge rpt_clk) begin
    if (enable) begin
      if (rpt_valid === 1'b1) begin
        if (current.size() == 0)
          current_time = $realtime;
        current.push_back(rpt_data);
      end else begin
        if (rpt_valid !== 1'b0 || rpt_data !== 16'h0000) begin
          $display("ERROR %t report: idle port shows valid %b data %h", $realtime, rpt_valid, rpt_data);
          errors++;
        end
        if (current.size() != 0) begin
          foreach (current[i])
            words.push_back(current[i]);
          lengths.push_back(current.size());
          first_times.push_back(current_time);
          received++;
          current.delete();
        end
      end
    end
  end

endmodule
