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

  // The report constraints time each word from the falling core clock edge a
  // quarter of an rpt_clk period after rpt_clk rises to the next rising edge
  // of rpt_clk (a multicycle path). The port must therefore change only at
  // that quarter period, so that it is held for a whole rpt_clk period.
  realtime last_rise = 0;
  realtime rpt_period = 0;
  int changes_checked = 0;
  logic [16:0] last_port = '0;

  always @(posedge rpt_clk) begin
    if (last_rise > 0)
      rpt_period = $realtime - last_rise;
    last_rise = $realtime;
  end

  // The simulator may run this block without a change, so the old value is
  // compared first.
  always @(rpt_valid or rpt_data) begin
    realtime offset;
    if (enable && rpt_period > 0 && {rpt_valid, rpt_data} !== last_port) begin
      offset = $realtime - last_rise;
      if (offset < 0.2 * rpt_period || offset > 0.3 * rpt_period) begin
        $display("ERROR %t report: port changed %0.3f ns after rpt_clk rose, not a quarter period (%0.3f ns) after",
                 $realtime, offset, rpt_period / 4);
        errors++;
      end
      changes_checked++;
    end
    last_port = {rpt_valid, rpt_data};
  end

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
