// AHB-Lite master for the swp_port testbench

module swp_ahb_bfm
  import swp_ref_pkg::*;
(
  input  logic        clk,
  output logic        ahb_hsel,
  output logic [31:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [2:0]  ahb_hburst,
  output logic [3:0]  ahb_hprot,
  output logic        ahb_hmastlock,
  output logic [31:0] ahb_hwdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam int WAIT_LIMIT = 4000;


  initial begin
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 0;
    ahb_hwdata = '0;
  end

  // data lanes, little endian
  function automatic logic [31:0] lanes(logic [31:0] address, logic [2:0] size, logic [31:0] value);
    case (size)
      3'd0: return {4{value[7:0]}};
      3'd1: return {2{value[15:0]}};
      default: return value;
    endcase
  endfunction

  // table and map accesses wait for their macros, registers have fixed waits
  function automatic bit register_access(logic [31:0] address);
    return !address[16] && address[16:9] != 8'h04;
  endfunction

  function automatic void check_waits(bit write, logic [31:0] address, int waits);
    int expected = write ? 0 : AHB_READ_WAITS;
    check(waits == expected, "ahb_wait_states",
          $sformatf("register %s at %h took %0d wait states, expected %0d", write ? "write" : "read", address, waits, expected));
  endfunction

  function automatic logic [31:0] extract(logic [31:0] address, logic [2:0] size, logic [31:0] word);
    case (size)
      3'd0: return 32'(word[8 * address[1:0] +: 8]);
      3'd1: return 32'(word[16 * address[1] +: 16]);
      default: return word;
    endcase
  endfunction

  // The master drives its outputs only between clock edges. Verilator lets a
  // value that a task assigns right after a rising edge reach flip-flops at that
  // same edge, so each change waits for the falling edge.
  task automatic to_falling_edge();
    if (clk)
      @(negedge clk);
  endtask

  // one transfer, alone on the bus
  task automatic transfer(input bit write, input logic [31:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output bit error, output int waits_seen);
    int waits = 0;
    to_falling_edge();
    ahb_hsel <= 1;
    ahb_haddr <= address;
    ahb_htrans <= NONSEQ;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    ahb_hburst <= 3'd0;
    @(posedge clk);
    while (!ahb_hreadyout) begin
      @(posedge clk);
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail("ahb_wait", $sformatf("address phase at %h held for %0d cycles", address, waits));
        break;
      end
    end
    to_falling_edge();
    ahb_htrans <= IDLE;
    ahb_hsel <= 0;
    ahb_hwdata <= lanes(address, size, wdata);
    waits = 0;
    @(posedge clk);
    while (!ahb_hreadyout) begin
      if (ahb_hresp) begin
        note_check("ahb_error_response");
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail("ahb_wait", $sformatf("data phase at %h held for %0d cycles", address, waits));
        break;
      end
      @(posedge clk);
    end
    error = ahb_hresp;
    waits_seen = waits;
    rdata = extract(address, size, ahb_hrdata);
    if (error)
      check(waits >= 1, "ahb_error_response", $sformatf("ERROR at %h without its first cycle", address));
    else if (register_access(address))
      check_waits(write, address, waits);
  endtask

  // a pipelined sequence: each address phase overlaps the previous data phase
  task automatic transfers(input ahb_request request);
    int n = request.list.size();
    int waits;
    ahb_transfer_t list[$] = request.list;
    for (int i = 0; i <= n; i++) begin
      to_falling_edge();
      if (i < n) begin
        ahb_hsel <= (list[i].trans != IDLE);
        ahb_haddr <= list[i].address;
        ahb_htrans <= list[i].trans;
        ahb_hwrite <= list[i].write;
        ahb_hsize <= list[i].size;
        ahb_hburst <= list[i].burst;
      end else begin
        ahb_hsel <= 0;
        ahb_htrans <= IDLE;
      end
      if (i > 0)
        ahb_hwdata <= lanes(list[i - 1].address, list[i - 1].size, list[i - 1].wdata);
      waits = 0;
      @(posedge clk);
      while (!ahb_hreadyout) begin
        waits++;
        if (waits > WAIT_LIMIT) begin
          fail("ahb_wait", "pipelined sequence stalled");
          break;
        end
        @(posedge clk);
      end
      if (i > 0) begin
        request.results.push_back(extract(list[i - 1].address, list[i - 1].size, ahb_hrdata));
        request.errors.push_back(ahb_hresp);
        if (list[i - 1].trans inside {NONSEQ, SEQ} && !ahb_hresp && register_access(list[i - 1].address))
          check_waits(list[i - 1].write, list[i - 1].address, waits);
      end
    end
  endtask

  // +trace_from and +trace_to print the bus at each edge of those cycles
  always @(posedge clk)
    if (tracing())
      $display("trace %0d ahb htrans %b haddr %h hwrite %b hsize %0d hwdata %h | hreadyout %b hresp %b hrdata %h", cycle,
               ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hreadyout, ahb_hresp, ahb_hrdata);

  // requests start at a falling edge, so a request posted at a rising edge has its
  // first address phase sampled at the next rising edge
  initial begin
    forever begin
      @(negedge clk);
      if (ahb_queue.size() > 0) begin
        ahb_request request;
        request = ahb_queue.pop_front();
        if (request.pipelined) begin
          transfers(request);
        end else begin
          foreach (request.list[i]) begin
            logic [31:0] value;
            bit error;
            int waits;
            transfer(request.list[i].write, request.list[i].address, request.list[i].size, request.list[i].wdata,
                     value, error, waits);
            request.results.push_back(value);
            request.errors.push_back(error);
            request.waits.push_back(waits);
          end
        end
        request.done = 1;
      end
    end
  end

endmodule
