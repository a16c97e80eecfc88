// Link and crossbar initialization after a fabric reset
//
// A fabric reset loses our credit state, so the tile asks the PCS to retrain the
// link and the crossbar to clear this port before any traffic moves. Retrain is
// held from reset until the PCS reports the link down, and the crossbar request
// is a four-phase handshake (request up, acknowledge up, request down,
// acknowledge down). The link opens once both are done. Memory BIST overwrites
// the buffer and tables under stored descriptors, so once BIST has run the link
// stays closed until the next fabric reset.

module swp_link_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic mbist_mode,

  // PCS and crossbar
  input  logic pcs_link_up,
  output logic pcs_link_retrain,
  output logic xbar_init_req,
  input  logic xbar_init_ack,

  // to the datapath
  output logic link_open,
  output logic init_busy
);

  logic link_up;
  logic init_ack;
  logic mbist_seen;

  // The link register starts high, so that only a link seen down after reset
  // ends the retrain request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up <= 1'b1;
      init_ack <= 1'b0;
    end else begin
      link_up <= pcs_link_up;
      init_ack <= xbar_init_ack;
    end
  end

  // retrain until the link has gone down once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pcs_link_retrain <= 1'b1;
    end else if (!link_up) begin
      pcs_link_retrain <= 1'b0;
    end
  end

  // crossbar clear handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_init_req <= 1'b1;
    end else if (init_ack) begin
      xbar_init_req <= 1'b0;
    end
  end

  // The push and grant filters take the window from the pins, so that it ends in the cycle in which
  // xbar_init_ack is seen low.
  assign init_busy = xbar_init_req | xbar_init_ack;

  // closed after BIST until reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_seen <= 1'b0;
    end else if (mbist_mode) begin
      mbist_seen <= 1'b1;
    end
  end

  // open link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_open <= 1'b0;
    end else begin
      link_open <= !pcs_link_retrain && link_up && !xbar_init_req && !init_ack && !mbist_mode && !mbist_seen;
    end
  end

endmodule
