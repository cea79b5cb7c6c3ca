  // DESIGN
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [63:0] fe_beat = '0;
  logic fe_valid = 1'b0;
  logic fe_first = 1'b0;
  logic [31:0] sym_data;
  logic sym_valid;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [4:0] scan_out;

  mar_bank dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .fe_beat(fe_beat),
    .fe_valid(fe_valid),
    .fe_first(fe_first),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .sym_ready(1'b1),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_in(5'b0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  // CLOCKS
  always #3.7035 clk = ~clk;

  initial begin
    #13.3;
    forever #20.0 reg_clk = ~reg_clk;
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // VERDICT
  // The including bench declares BENCH_NAME, BENCH_TAG and BENCH_TITLE
  // ahead of this file. BENCH_TAG is empty or starts with a space.
  int error_count = 0;
  string first_error = "";

  function automatic void error(input string message);
    error_count++;
    if (first_error == "")
      first_error = message;
    if (error_count <= 20)
      $display("error:%s cycle %0d (%0.1f ns): %s", BENCH_TAG, cycle, $realtime, message);
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("%s PASS%s", BENCH_NAME, BENCH_TAG);
      $finish;
    end else begin
      $display("%s FAIL%s: %0d errors, first: %s", BENCH_NAME, BENCH_TAG, error_count, first_error);
      $fatal(1, "%s test failed", BENCH_TITLE);
    end
  endfunction

  initial begin
    #3.0e6;
    error("time-out: no verdict after 3 ms of simulated time");
    finish_run();
  end

  // PROBES
  // NCO macro pins of each partition
  logic [3:0]       nco_enable;
  logic [3:0]       nco_write;
  logic [3:0][5:0]  nco_address;
  logic [3:0][63:0] nco_data;
  logic [3:0][63:0] nco_mask;

  `define NCO_PROBE(p, partition) \
    assign nco_enable[p] = dut.partition.u_nco.u_nco.u_macro.A_MEN; \
    assign nco_write[p] = dut.partition.u_nco.u_nco.u_macro.A_WEN; \
    assign nco_address[p] = dut.partition.u_nco.u_nco.u_macro.A_ADDR; \
    assign nco_data[p] = dut.partition.u_nco.u_nco.u_macro.A_DIN; \
    assign nco_mask[p] = dut.partition.u_nco.u_nco.u_macro.A_BM;

  `NCO_PROBE(0, u_desp_nw)
  `NCO_PROBE(1, u_desp_sw)
  `NCO_PROBE(2, u_desp_ne)
  `NCO_PROBE(3, u_desp_se)

  // REGISTER PORT
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] value);
    int waited;
    value = '0;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 500) begin
        error($sformatf("register %s %03h: no reg_ack within 500 reg_clk cycles", write ? "write to" : "read of", address));
        finish_run();
        return;
      end
    end while (!reg_ack);
    value = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    do
      @(posedge reg_clk);
    while (reg_ack);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    transfer(1'b0, address, '0, value);
  endtask

  // FRONT END
  // One sample every 40 cycles, a beat every 10 cycles.
  task automatic send_sample(input logic [255:0] sample);
    for (int step = 0; step < 40; step++) begin
      @(negedge clk);
      fe_valid = (step % 10 == 0);
      fe_first = (step == 0);
      fe_beat = (step % 10 == 0) ? sample[64 * (step / 10) +: 64] : '0;
    end
  endtask

  // RESET AND STOP
  // Both resets start released and fall together a few cycles in. A flop
  // behind a closed clock gate takes its asynchronous reset in simulation
  // only on a falling reset edge, and keeps its start value without one.
  task automatic release_reset();
    $assertoff;
    repeat (3)
      @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    @(negedge clk);
    $asserton;
    #200.0;
    reg_rst_n = 1'b1;
    #17.0;
    rst_n = 1'b1;
    repeat (8)
      @(posedge reg_clk);
  endtask

  // front end idle, RUN cleared, loop drained
  task automatic stop_run();
    @(negedge clk);
    fe_valid = 1'b0;
    fe_first = 1'b0;
    reg_write(12'h001, 32'h0);
    repeat (400)
      @(posedge clk);
  endtask
