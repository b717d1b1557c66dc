// Register port: request decode, link register slices and the interrupt.
module reg_port
  import fde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // REQUESTER
  input  logic reg_req,
  input  logic reg_wr,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic reg_irq,

  // LINK SLICES AND LOCAL BLOCKS
  output logic [LINKS-1:0] cfg_req,
  output logic cfg_wr,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [LINKS-1:0] cfg_ack,
  input  logic [LINKS-1:0][31:0] cfg_rdata,
  input  logic [LINKS-1:0] link_irq,
  output logic tmg_write,
  output logic dfe_write,
  output logic hop_write,
  input  logic [31:0] tmg_rdata,
  input  logic [31:0] dfe_rdata,
  input  logic [31:0] hop_rdata,
  input  logic tmg_irq,
  input  logic dfe_irq,
  input  logic hop_irq
);

  // REQUEST CAPTURE
  // The requester holds the request fields until the acknowledge, so they are taken in every
  // cycle of a request.
  logic req_q;
  logic [3:0] block;
  logic request_clk;

  clk_gate u_request_gate (
    .clk    (clk),
    .enable (reg_req),
    .scan_en(scan_en),
    .gclk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wr <= 1'b0;
      block <= '0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_wr <= reg_wr;
      block <= reg_addr[15:12];
      cfg_addr <= reg_addr[11:0];
      cfg_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  // SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    LINK_WAIT,
    DONE
  } state_t;

  state_t state;
  logic start;
  logic to_link;
  logic [1:0] link;
  logic link_done;
  logic ack_next;

  assign to_link = (block[3:2] == 2'd0);
  assign link = block[1:0];
  assign start = (state == IDLE) & req_q;
  assign link_done = (state == LINK_WAIT) & cfg_ack[link];
  assign ack_next = (start & ~to_link) | link_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= to_link ? LINK_WAIT : DONE;
          end
        end
        LINK_WAIT: begin
          if (link_done) begin
            state <= DONE;
          end
        end
        default: begin
          if (!req_q) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // LINK SLICES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req <= '0;
    end else begin
      for (int n = 0; n < LINKS; n++) begin
        cfg_req[n] <= start & to_link & (link == 2'(n));
      end
    end
  end

  // LOCAL BLOCKS
  logic local_write;
  logic [31:0] local_rdata;

  assign local_write = start & cfg_wr;
  assign tmg_write = local_write & (block == BLOCK_TIMING);
  assign dfe_write = local_write & (block == BLOCK_DFE);
  assign hop_write = local_write & (block == BLOCK_HOP);

  always_comb begin
    case (block)
      BLOCK_TIMING: local_rdata = tmg_rdata;
      BLOCK_DFE: local_rdata = dfe_rdata;
      BLOCK_HOP: local_rdata = hop_rdata;
      default: local_rdata = '0;
    endcase
  end

  // ANSWER
  logic [31:0] rdata_next;
  logic answer_clk;

  always_comb begin
    rdata_next = '0;
    if (ack_next & ~cfg_wr) begin
      rdata_next = to_link ? cfg_rdata[link] : local_rdata;
    end
  end

  // The gate also opens in reset, so that the register is cleared by a clock edge when its reset
  // has stood low since power-up and never fell, as in a simulation from a random start.
  clk_gate u_answer_gate (
    .clk    (clk),
    .enable (ack_next | reg_ack | !rst_n),
    .scan_en(scan_en),
    .gclk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= rdata_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_irq <= 1'b0;
    end else begin
      reg_ack <= ack_next;
      reg_irq <= (|link_irq) | tmg_irq | dfe_irq | hop_irq;
    end
  end

endmodule
