// ============================================================================
// tb_ahb_master.sv  AHB-Lite master of the testbench
// ============================================================================

module tb_ahb_master #(
  parameter int QUEUE = 64
) (
  input  logic        clk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int WAIT_LIMIT = 20000;

  // ==========================================================================
  // Transfer queue and results
  // ==========================================================================

  logic        q_sel   [0:QUEUE-1];
  logic        q_write [0:QUEUE-1];
  logic [11:0] q_addr  [0:QUEUE-1];
  logic [2:0]  q_size  [0:QUEUE-1];
  logic [31:0] q_wdata [0:QUEUE-1];
  int          q_idle  [0:QUEUE-1];
  int          q_count;

  logic [31:0] r_rdata [0:QUEUE-1];
  logic        r_resp  [0:QUEUE-1];
  int          r_wait  [0:QUEUE-1];
  int          r_done  [0:QUEUE-1];
  realtime     r_time  [0:QUEUE-1];

  int          errors;
  int          transfers;
  bit          quiet_errors;

  // Owner of the data phase: this slave, or another slave that is always
  // ready. hready is the bus multiplexer's output seen by every slave.
  logic        data_phase_dut;
  logic        other_ready;

  assign hready = data_phase_dut ? hreadyout : other_ready;

  initial begin
    hsel           = 1'b0;
    haddr          = '0;
    htrans         = IDLE;
    hwrite         = 1'b0;
    hsize          = 3'd2;
    hwdata         = '0;
    data_phase_dut = 1'b0;
    other_ready    = 1'b1;
    q_count        = 0;
    errors         = 0;
    transfers      = 0;
    quiet_errors   = 1'b0;
  end

  // ==========================================================================
  // Queue building
  // ==========================================================================

  task automatic clear();
    q_count = 0;
  endtask

  task automatic push(input logic sel, input logic write, input logic [11:0] addr,
                      input logic [31:0] wdata, input logic [2:0] size, input int idle);
    if (q_count >= QUEUE) begin
      $display("tb_ahb_master: queue overflow");
      errors = errors + 1;
      return;
    end
    q_sel[q_count]   = sel;
    q_write[q_count] = write;
    q_addr[q_count]  = addr;
    q_size[q_count]  = size;
    q_wdata[q_count] = wdata;
    q_idle[q_count]  = idle;
    r_rdata[q_count] = '0;
    r_resp[q_count]  = 1'b0;
    r_wait[q_count]  = 0;
    r_done[q_count]  = 0;
    r_time[q_count]  = 0;
    q_count          = q_count + 1;
  endtask

  // ==========================================================================
  // Pipelined execution
  // ==========================================================================

  // The queue runs in one process of its own, so that the callers of run()
  // do not each hold a copy of it
  bit go;

  initial begin
    go = 1'b0;
    forever begin
      wait (go);
      execute();
      go = 1'b0;
    end
  end

  task automatic run();
    go = 1'b1;
    wait (!go);
  endtask

  // Every decision is made at the falling edge for the cycle that ends at the
  // next rising edge. The slave's outputs are registered, so what is seen at
  // the falling edge is what the slave presents at that rising edge.
  task automatic execute();
    int  issue;
    int  active;
    int  idle_left;
    int  waited;
    bit  address_driven;
    bit  ready_now;
    bit  error_first;

    issue       = 0;
    active      = -1;
    idle_left   = (q_count > 0) ? q_idle[0] : 0;
    waited      = 0;
    error_first = 1'b0;

    while (issue < q_count || active >= 0) begin
      @(negedge clk);

      // data phase
      if (active >= 0) begin
        hwdata = q_write[active] ? q_wdata[active] : 32'h0;
      end

      // address phase
      address_driven = (issue < q_count) && (idle_left == 0);
      if (address_driven) begin
        hsel   = q_sel[issue];
        haddr  = q_addr[issue];
        htrans = NONSEQ;
        hwrite = q_write[issue];
        hsize  = q_size[issue];
      end else begin
        hsel   = 1'b0;
        htrans = IDLE;
        hwrite = 1'b0;
      end

      ready_now = hready;

      // response check
      if (active >= 0 && q_sel[active]) begin
        if (!ready_now) begin
          r_wait[active] = r_wait[active] + 1;
          if (hresp) begin
            error_first = 1'b1;
          end else if (error_first) begin
            report("ERROR response dropped HRESP in its first cycle", active);
          end
          waited = waited + 1;
          if (waited > WAIT_LIMIT) begin
            report("slave held HREADYOUT low past the wait limit", active);
            hsel   = 1'b0;
            htrans = IDLE;
            return;
          end
        end else begin
          if (hresp && !error_first) begin
            report("ERROR response without its first cycle", active);
          end
          if (!hresp && error_first) begin
            report("ERROR response without its second cycle", active);
          end
        end
      end

      // rising edge outcome
      if (ready_now) begin
        if (active >= 0) begin
          r_rdata[active] = (q_sel[active] && !q_write[active]) ? hrdata : 32'h0;
          r_resp[active]  = q_sel[active] ? hresp : 1'b0;
          r_done[active]  = 1;
          r_time[active]  = $realtime;
          transfers       = transfers + 1;
          if (q_sel[active] && r_wait[active] == 0) begin
            report("transfer ended without a wait state", active);
          end
        end
        error_first = 1'b0;
        waited      = 0;
        if (address_driven) begin
          active = issue;
          issue  = issue + 1;
          if (issue < q_count) begin
            idle_left = q_idle[issue];
          end
        end else begin
          active = -1;
          if (idle_left > 0) begin
            idle_left = idle_left - 1;
          end
        end
        data_phase_dut = (active >= 0) ? q_sel[active] : 1'b0;
      end
    end

    @(negedge clk);
    hsel           = 1'b0;
    htrans         = IDLE;
    hwrite         = 1'b0;
    data_phase_dut = 1'b0;
  endtask

  task automatic report(input string text, input int index);
    errors = errors + 1;
    if (!quiet_errors) begin
      $display("check failed: AHB %s (transfer %0d, address %03h) at %0t",
               text, index, q_addr[index], $time);
    end
  endtask

  // ==========================================================================
  // Single transfers
  // ==========================================================================

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata, output logic resp);
    clear();
    push(1'b1, write, addr, wdata, size, 0);
    run();
    rdata = r_rdata[0];
    resp  = r_resp[0];
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    logic        resp;
    access(1'b1, addr, wdata, 3'd2, unused, resp);
    if (resp) begin
      errors = errors + 1;
      $display("check failed: AHB write %03h = %08h answered ERROR at %0t", addr, wdata, $time);
    end
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata);
    logic resp;
    access(1'b0, addr, 32'h0, 3'd2, rdata, resp);
    if (resp) begin
      errors = errors + 1;
      $display("check failed: AHB read %03h answered ERROR at %0t", addr, $time);
    end
  endtask

  // Expects the two-cycle ERROR response
  task automatic expect_error(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, input string what);
    logic [31:0] unused;
    logic        resp;
    access(write, addr, wdata, size, unused, resp);
    if (!resp) begin
      errors = errors + 1;
      $display("check failed: %s answered OKAY, ERROR expected (address %03h) at %0t", what, addr, $time);
    end
  endtask

endmodule
