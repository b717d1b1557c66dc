// Hyperframe sync, word count and control-word capture of the receive link.
module rx_frame
  import fde_pkg::*;
(
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic scan_en,

  input  logic [31:0] data,
  input  logic k0,
  input  logic code_error,
  input  logic disp_error,
  input  logic hit,

  output logic realign,
  output logic in_sync,

  output logic iq_valid,              // IQ word to the buffer
  output logic [31:0] iq_data,
  output logic iq_mark,               // word 1 of basic frame 0
  output logic [7:0] hfn,
  output logic [11:0] bfn,

  output logic hf_start,
  output logic ev_code_error,
  output logic ev_disp_error
);

  logic counting;
  logic [11:0] index;                 // word index in the hyperframe
  logic missed;                       // the last hyperframe start had no comma
  logic comma;
  logic at_start;

  assign comma = k0 && (data[7:0] == K28_5);
  assign at_start = counting && (index == '0);

  // SYNC STATE
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      counting <= 1'b0;
      index <= '0;
      missed <= 1'b0;
      in_sync <= 1'b0;
      realign <= 1'b0;
    end else begin
      realign <= 1'b0;
      if (!counting) begin
        if (hit) begin
          counting <= 1'b1;
          index <= 12'd1;
        end
      end else begin
        index <= index + 12'd1;
        if (at_start) begin
          if (comma) begin
            in_sync <= 1'b1;
            missed <= 1'b0;
          end else if (in_sync && !missed) begin
            missed <= 1'b1;
          end else begin
            counting <= 1'b0;
            in_sync <= 1'b0;
            missed <= 1'b0;
            realign <= 1'b1;
          end
        end
      end
    end
  end

  // BUFFER WORDS
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      iq_valid <= 1'b0;
      iq_data <= '0;
      iq_mark <= 1'b0;
      hf_start <= 1'b0;
      ev_code_error <= 1'b0;
      ev_disp_error <= 1'b0;
    end else begin
      iq_valid <= in_sync && (index[3:0] != 4'd0);
      iq_data <= data;
      iq_mark <= in_sync && (index == 12'd1);
      hf_start <= at_start && comma;
      ev_code_error <= in_sync && code_error;
      ev_disp_error <= in_sync && disp_error;
    end
  end

  // CONTROL WORDS
  // HFN at Z.64, BFN at Z.128 and Z.192, byte 0 of each
  logic hfn_load;
  logic bfn_low_load;
  logic bfn_high_load;
  logic control_clk;

  assign hfn_load = in_sync && (index == 12'd1024);
  assign bfn_low_load = in_sync && (index == 12'd2048);
  assign bfn_high_load = in_sync && (index == 12'd3072);

  clk_gate u_control_gate (
    .clk    (rx_clk),
    .enable (hfn_load || bfn_low_load || bfn_high_load),
    .scan_en(scan_en),
    .gclk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      hfn <= '0;
      bfn <= '0;
    end else begin
      if (hfn_load) begin
        hfn <= data[7:0];
      end
      if (bfn_low_load) begin
        bfn[7:0] <= data[7:0];
      end
      if (bfn_high_load) begin
        bfn[11:8] <= data[3:0];
      end
    end
  end

endmodule
