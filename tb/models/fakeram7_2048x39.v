// Simulation model of the policy SRAM macro: a write replaces the word,
// a read during a write returns the old word, rd_out holds while ce_in is low.
module fakeram7_2048x39
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 39;
   parameter WORD_DEPTH = 2048;
   parameter ADDR_WIDTH = 11;
   parameter corrupt_mem_on_X_p = 1;

   output reg [BITS-1:0]    rd_out;
   input  [ADDR_WIDTH-1:0]  addr_in;
   input                    we_in;
   input  [BITS-1:0]        wd_in;
   input                    clk;
   input                    ce_in;

   reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];

   integer j;

   always @(posedge clk)
   begin
      if (ce_in)
      begin
         if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx)))
         begin
            // unknown control: the read and every word become unknown
            for (j = 0; j < WORD_DEPTH; j = j + 1)
               mem[j] <= {BITS{1'bx}};
            rd_out <= {BITS{1'bx}};
         end
         else
         begin
            if (we_in)
               mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
         end
      end
   end

endmodule
