// Shifts 1100 and a marker through one chain and checks what leaves it
module scan_chain_check #(
  parameter string NAME = "scan_in"
) (
  input  logic clk,
  input  logic scan_out,
  output logic scan_in,
  output logic done
);

  localparam logic [15:0] MARKER = 16'b1110_1101_0001_0111;
  localparam int FILL = 32;
  localparam int TAIL = 64;

  int length;
  int total;
  int mismatches;
  int measured;
  logic driven[];
  logic [15:0] history;

  initial begin
    scan_in = 1'b0;
    done = 1'b0;
    if (!$value$plusargs({NAME, "=%d"}, length) || length <= 0) begin
      $error("%s: no chain length given (+%s=N)", NAME, NAME);
      done = 1'b1;
    end else begin
      // 1100 fills the chain, then the marker, then 1100 again
      total = length + FILL + 16 + TAIL;
      driven = new[total];
      for (int k = 0; k < total; k++) begin
        if (k >= length + FILL && k < length + FILL + 16) begin
          driven[k] = MARKER[15 - (k - length - FILL)];
        end else begin
          driven[k] = (k % 4) < 2;
        end
      end

      // After shift p the last flop holds the bit driven before shift p - length + 1.
      mismatches = 0;
      measured = -1;
      history = 'x;
      scan_in = driven[0];
      for (int p = 1; p < total + length; p++) begin
        @(negedge clk);
        history = {history[14:0], scan_out};
        if (p >= length && scan_out !== driven[p - length]) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("%s: shift %0d gives %b, expected %b", NAME, p, scan_out, driven[p - length]);
          end
        end
        if (measured < 0 && history === MARKER) begin
          measured = p - (length + FILL + 15);
        end
        scan_in = p < total ? driven[p] : 1'b0;
      end

      if (mismatches == 0 && measured == length) begin
        $display("PASS %s: %0d flops, marker out after exactly %0d shifts", NAME, length, measured);
      end else begin
        $error("FAIL %s: %0d flops expected, marker after %0d shifts (-1: never), %0d wrong bits",
          NAME, length, measured, mismatches);
      end
      done = 1'b1;
    end
  end

endmodule
