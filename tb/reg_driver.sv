// Register port driver

package reg_driver_pkg;

  import acq_tb_pkg::*;

  class reg_driver;

    virtual acq_tb_if pins;

    // Sample cycles of the last access
    longint unsigned request_cycle;
    longint unsigned ack_cycle;

    // Register clocks from the first cycle of reg_req to the cycle of reg_ack
    int delay;

    // Register clock edge at which the port took the read data of the last access
    realtime         taken_time;
    longint unsigned taken_reg_cycle;

    function new(virtual acq_tb_if pins);
      this.pins = pins;
    endfunction

    // One access; done is 0 when a register-domain reset cut it off or it timed out
    task access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                output logic [31:0] rdata, output bit done);
      int waited;
      realtime edge_time;
      @(posedge pins.clk_reg);
      pins.reg_req <= 1'b1;
      pins.reg_write <= write;
      pins.reg_addr <= address;
      pins.reg_wdata <= wdata;
      request_cycle = cycle;
      delay = 0;
      waited = 0;
      done = 0;
      rdata = '0;
      edge_time = $realtime;
      forever begin
        @(posedge pins.clk_reg);
        if (pins.reg_ack && pins.reg_req) begin
          rdata = pins.reg_rdata;
          done = 1;
          delay = waited;

          // The acknowledge and its data were registered at the edge before this one
          taken_time = edge_time;
          taken_reg_cycle = reg_cycle - 1;
          break;
        end
        edge_time = $realtime;
        if (!pins.rst_reg_n && waited > 0) break;
        waited++;
        if (waited > 4000) begin
          fail($sformatf("no reg_ack for %s of 0x%03h", write ? "write" : "read", address));
          break;
        end
      end
      ack_cycle = cycle;

      // Follow the ARMs for the gap flag, and check every STATUS read against them
      if (done && write && address == REG_COMMAND) begin
        command_had_arm = wdata[1];
        command_request = longint'(request_cycle);
        if (wdata[1] && gap_window_start < 0) gap_window_start = command_request - 1;
      end
      if (done && !write && address == REG_RESULT && rdata[1] && command_had_arm) gap_window_start = command_request - 1;
      if (done && !write && address == REG_STATUS) check_gap_flag(rdata, taken_time);

      pins.reg_req <= 1'b0;
      pins.reg_write <= 1'b0;
      @(posedge pins.clk_reg);
    endtask

    task write(input logic [15:0] address, input logic [31:0] wdata);
      logic [31:0] unused;
      bit done;
      access(1'b1, address, wdata, unused, done);
      if (!done) fail($sformatf("write of 0x%03h not completed", address));
    endtask

    task read(input logic [15:0] address, output logic [31:0] rdata);
      bit done;
      access(1'b0, address, '0, rdata, done);
      if (!done) fail($sformatf("read of 0x%03h not completed", address));
    endtask

  endclass

endpackage
