// kit model with a plain write: the kit's own model ORs the new word into the old one
// +fault_part, +fault_macro, +fault_addr, +fault_bit and +fault_value plant one stuck bit in the macro that they name
// +couple_parts gives a mask of partitions in each of whose macros a write to word 32 m + 4 p + 1 inverts bit
// (11 m + 5 p + 3) mod BITS of the next word (p partition, m macro, 0 for either outside the top)
// +fill_memories fills every word with random bits at time zero
module fakeram_256x64
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 64;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;

   output reg [BITS-1:0]    rd_out;
   input  [ADDR_WIDTH-1:0]  addr_in;
   input                    we_in;
   input  [BITS-1:0]        wd_in;
   input                    clk;
   input                    ce_in;

   reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];

   // planted fault
   reg                      fault_on;
   reg    [ADDR_WIDTH-1:0]  fault_addr;
   reg    [BITS-1:0]        fault_mask;
   reg                      fault_value;

   // planted coupling
   reg                      couple_on;
   reg    [ADDR_WIDTH-1:0]  couple_addr;
   reg    [BITS-1:0]        couple_mask;

   // digit after the first occurrence of key in the instance path, -1 without one
   function automatic integer number_after(input string path, input string key);
      number_after = -1;
      for (int i = path.len() - key.len() - 1; i >= 0; i--)
         if (path.substr(i, i + key.len() - 1) == key && path[i + key.len()] >= "0" && path[i + key.len()] <= "9")
            number_after = path[i + key.len()] - "0";
   endfunction

   initial begin
      string path;
      integer part;
      integer macro;
      integer address;
      integer bit_index;
      integer value;
      integer own_part;
      integer own_macro;
      path = $sformatf("%m");
      own_part = number_after(path, "u_part");
      own_macro = number_after(path, "u_coef");
      if (number_after(path, "u_load") >= 0)
         own_macro = 6 + number_after(path, "u_load");
      part = -1;
      macro = -1;
      address = 0;
      bit_index = 0;
      value = 1;
      void'($value$plusargs("fault_part=%d", part));
      void'($value$plusargs("fault_macro=%d", macro));
      void'($value$plusargs("fault_addr=%d", address));
      void'($value$plusargs("fault_bit=%d", bit_index));
      void'($value$plusargs("fault_value=%d", value));
      fault_on = macro >= 0 && macro == own_macro && (own_part < 0 || part == own_part) && bit_index < BITS;
      fault_addr = address;
      fault_mask = {{(BITS-1){1'b0}}, 1'b1} << bit_index;
      fault_value = value != 0;
      if (fault_on)
         $display("%m: bit %0d of address %0d stuck at %0d", bit_index, address, fault_value);

      value = 0;
      void'($value$plusargs("couple_parts=%d", value));
      own_part = own_part < 0 ? 0 : own_part;
      own_macro = own_macro < 0 ? 0 : own_macro;
      couple_on = value[own_part];
      couple_addr = 32 * own_macro + 4 * own_part + 1;
      couple_mask = {{(BITS-1){1'b0}}, 1'b1} << ((11 * own_macro + 5 * own_part + 3) % BITS);
      if (couple_on)
         $display("%m: a write to address %0d inverts bit %0d of address %0d", couple_addr,
                  (11 * own_macro + 5 * own_part + 3) % BITS, couple_addr + 1);

      if ($test$plusargs("fill_memories"))
         for (int word = 0; word < WORD_DEPTH; word++)
            for (int chunk = 0; chunk < BITS; chunk += 32)
               mem[word][chunk +: 32] = $urandom;
   end

   always @(posedge clk)
   begin
      if (ce_in)
      begin
         if (we_in)
            mem[addr_in] <= wd_in;
         if (we_in && couple_on && addr_in == couple_addr)
            mem[addr_in + 1] <= mem[addr_in + 1] ^ couple_mask;
         if (fault_on && addr_in == fault_addr)
            rd_out <= fault_value ? mem[addr_in] | fault_mask : mem[addr_in] & ~fault_mask;
         else
            rd_out <= mem[addr_in];
      end
      else
         rd_out <= {BITS{1'bx}};
   end

endmodule
