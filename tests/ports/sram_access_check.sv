// SRAM accesses of the two chips of the port bench, compared access by access.
module sram_access_check;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real SKEW_NS = 1.0;          // both chips' clocks come from one pin
  localparam int  REPORT_MAX = 20;

  // The deep buffer's datapath addresses run to 1023 and release 2.0's wrap
  // at 511, so addresses are compared modulo 512, the words both products
  // share. Register-port addresses lie below 512 in both.
  localparam int ADDRESS_BITS = $bits(ports_tb.dut.u_skew[0].u_sram.u_macro.A_ADDR);

  typedef struct {
    realtime when;
    logic    write;
    logic [9:0]  address;
    logic [15:0] data;
  } access_t;

  access_t seen_new [8][$];
  access_t seen_ref [8][$];
  longint  matched = 0;
  longint  writes = 0;
  int      differences = 0;

  function automatic string text(access_t access);
    return $sformatf("%s %03h %04h at %0.2f ns", access.write ? "write" : "read", access.address,
                     access.write ? access.data : 16'h0, access.when);
  endfunction

  function automatic void report(int channel, string what);
    differences++;
    if (differences <= REPORT_MAX)
      $display("sram_access_check: DIFFERENCE channel %0d step '%s': %s", channel, ports_tb.step, what);
  endfunction

  function automatic void match(int channel);
    while (seen_new[channel].size() > 0 && seen_ref[channel].size() > 0) begin
      access_t a = seen_new[channel].pop_front();
      access_t b = seen_ref[channel].pop_front();
      if (a.when - b.when > SKEW_NS || b.when - a.when > SKEW_NS || a.write !== b.write
          || a.address[8:0] !== b.address[8:0] || (a.write && a.data !== b.data)) begin
        report(channel, $sformatf("%s, reference %s", text(a), text(b)));
      end else begin
        matched++;
        if (a.write) writes++;
      end
    end
  endfunction

  // An access that the other chip has not made within a cycle is a difference.
  function automatic void expire(int channel, realtime now);
    if (seen_new[channel].size() > 0 && now - seen_new[channel][0].when > 1.5 * ports_tb.PERIOD_NS) begin
      report(channel, $sformatf("%s, none in the reference", text(seen_new[channel].pop_front())));
    end
    if (seen_ref[channel].size() > 0 && now - seen_ref[channel][0].when > 1.5 * ports_tb.PERIOD_NS) begin
      report(channel, $sformatf("none, reference %s", text(seen_ref[channel].pop_front())));
    end
  endfunction

  // ACCESSES AT EACH SRAM CLOCK EDGE
  for (genvar channel = 0; channel < 8; channel++) begin : g_channel
    always @(posedge ports_tb.dut.u_skew[channel].u_sram.u_macro.A_CLK) begin
      if (ports_tb.dut.u_skew[channel].u_sram.u_macro.A_MEN === 1'b1 && ports_tb.comparing) begin
        seen_new[channel].push_back('{$realtime,
                                      ports_tb.dut.u_skew[channel].u_sram.u_macro.A_WEN,
                                      ports_tb.dut.u_skew[channel].u_sram.u_macro.A_ADDR,
                                      ports_tb.dut.u_skew[channel].u_sram.u_macro.A_DIN});
      end
    end

    always @(posedge ports_tb.reference.u_skew[channel].u_sram.u_macro.A_CLK) begin
      if (ports_tb.reference.u_skew[channel].u_sram.u_macro.A_MEN === 1'b1 && ports_tb.comparing) begin
        seen_ref[channel].push_back('{$realtime,
                                      ports_tb.reference.u_skew[channel].u_sram.u_macro.A_WEN,
                                      ports_tb.reference.u_skew[channel].u_sram.u_macro.A_ADDR,
                                      ports_tb.reference.u_skew[channel].u_sram.u_macro.A_DIN});
      end
    end
  end

  always @(negedge ports_tb.dco) begin
    for (int channel = 0; channel < 8; channel++) begin
      if (!ports_tb.comparing) begin
        seen_new[channel].delete();
        seen_ref[channel].delete();
      end
      match(channel);
      expire(channel, $realtime);
    end
  end

  final begin
    $display("sram_access_check: %0d accesses matched, %0d of them writes, %0d differences, addresses of %0d bits",
             matched, writes, differences, ADDRESS_BITS);
    if (matched == 0) $display("FAIL sram_access_check: no access compared");
    else if (differences > 0) $display("FAIL sram_access_check: %0d differences against the reference RTL", differences);
    else $display("PASS sram_access_check");
  end

endmodule

bind ports_tb sram_access_check u_sram_check ();
