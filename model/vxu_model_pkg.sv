// ============================================================================
// vxu_model_pkg.sv : architectural reference model of the unit
// ============================================================================

package vxu_model_pkg;

  // ==========================================================================
  // Micro-op encoding
  // ==========================================================================

  localparam bit [3:0] OP_ADD    = 4'd0;
  localparam bit [3:0] OP_SUB    = 4'd1;
  localparam bit [3:0] OP_SLL    = 4'd2;
  localparam bit [3:0] OP_SRL    = 4'd3;
  localparam bit [3:0] OP_SRA    = 4'd4;
  localparam bit [3:0] OP_MUL    = 4'd5;
  localparam bit [3:0] OP_CMPEQ  = 4'd6;
  localparam bit [3:0] OP_CMPLT  = 4'd7;
  localparam bit [3:0] OP_CMPLTU = 4'd8;
  localparam bit [3:0] OP_LOAD   = 4'd9;
  localparam bit [3:0] OP_STORE  = 4'd10;

  localparam int NUM_REGS  = 64;
  localparam int NUM_MASKS = 8;

  typedef struct packed {
    bit [3:0] op;
    bit [1:0] width;
    bit [5:0] vd;
    bit [5:0] vs1;
    bit [5:0] vs2;
    bit       use_scalar;
    bit       masked;
    bit [2:0] vm;
    bit [2:0] md;
    bit [5:0] vo;
    bit [15:0] tag;
  } uop_fields_t;

  function automatic bit [127:0] encode(uop_fields_t f, bit [127:0] reserved_fill);
    bit [127:0] uop;
    uop = reserved_fill;
    uop[3:0]   = f.op;
    uop[5:4]   = f.width;
    uop[11:6]  = f.vd;
    uop[17:12] = f.vs1;
    uop[23:18] = f.vs2;
    uop[24]    = f.use_scalar;
    uop[25]    = f.masked;
    uop[28:26] = f.vm;
    uop[31:29] = f.md;
    uop[37:32] = f.vo;
    uop[79:64] = f.tag;
    return uop;
  endfunction

  function automatic uop_fields_t decode(bit [127:0] uop);
    uop_fields_t f;
    f.op         = uop[3:0];
    f.width      = uop[5:4];
    f.vd         = uop[11:6];
    f.vs1        = uop[17:12];
    f.vs2        = uop[23:18];
    f.use_scalar = uop[24];
    f.masked     = uop[25];
    f.vm         = uop[28:26];
    f.md         = uop[31:29];
    f.vo         = uop[37:32];
    f.tag        = uop[79:64];
    return f;
  endfunction

  // Width code 3 is reserved and executes as 32 bits
  function automatic int element_bits(bit [1:0] width);
    case (width)
      2'd0:    return 8;
      2'd1:    return 16;
      default: return 32;
    endcase
  endfunction

  function automatic bit is_alu_write(bit [3:0] op);
    return op <= OP_MUL;
  endfunction

  function automatic bit is_compare(bit [3:0] op);
    return op == OP_CMPEQ || op == OP_CMPLT || op == OP_CMPLTU;
  endfunction

  function automatic bit reads_vs1(bit [3:0] op);
    return op <= OP_CMPLTU || op == OP_STORE;
  endfunction

  function automatic bit reads_vs2(bit [3:0] op, bit use_scalar);
    return op <= OP_CMPLTU && !use_scalar;
  endfunction

  function automatic bit writes_vd(bit [3:0] op);
    return op <= OP_MUL || op == OP_LOAD;
  endfunction

  // A masked micro-op takes its masked-off elements from vo
  function automatic bit reads_vo(bit [3:0] op, bit masked);
    return is_alu_write(op) && masked;
  endfunction

  // ==========================================================================
  // Architectural state
  // ==========================================================================

  // Each register and mask bit carries a known flag, because a core reset
  // leaves the register file unknown and the unknown spreads per element.
  bit [255:0] vreg       [NUM_REGS];
  bit [255:0] vreg_known [NUM_REGS];
  bit [31:0]  mreg       [NUM_MASKS];
  bit [31:0]  mreg_known [NUM_MASKS];

  function automatic void reset_core();
    for (int r = 0; r < NUM_REGS; r++) begin
      vreg[r]       = '0;
      vreg_known[r] = '0;
    end
    for (int m = 0; m < NUM_MASKS; m++) begin
      mreg[m]       = 32'hFFFF_FFFF;
      mreg_known[m] = 32'hFFFF_FFFF;
    end
  endfunction

  function automatic bit reg_fully_known(int r);
    return &vreg_known[r];
  endfunction

  function automatic bit mask_fully_known(int m);
    return &mreg_known[m];
  endfunction

  // ==========================================================================
  // Element arithmetic
  // ==========================================================================

  function automatic bit [31:0] element_mask(int w);
    return (w == 32) ? 32'hFFFF_FFFF : ((32'h1 << w) - 32'h1);
  endfunction

  function automatic bit [31:0] get_element(bit [255:0] v, int w, int e);
    return 32'((v >> (w * e))) & element_mask(w);
  endfunction

  function automatic bit [255:0] put_element(bit [255:0] v, int w, int e, bit [31:0] x);
    bit [255:0] field;
    field = 256'(element_mask(w)) << (w * e);
    return (v & ~field) | ((256'(x & element_mask(w))) << (w * e));
  endfunction

  function automatic bit [31:0] sign_extend(bit [31:0] x, int w);
    case (w)
      8:       return {{24{x[7]}}, x[7:0]};
      16:      return {{16{x[15]}}, x[15:0]};
      default: return x;
    endcase
  endfunction

  function automatic bit [31:0] alu_result(bit [3:0] op, int w, bit [31:0] a, bit [31:0] b);
    bit [31:0] m;
    bit [31:0] amount;
    bit [63:0] product;
    m      = element_mask(w);
    amount = b & (w - 1);
    case (op)
      OP_ADD:    return (a + b) & m;
      OP_SUB:    return (a - b) & m;
      OP_SLL:    return (a << amount) & m;
      OP_SRL:    return (a >> amount) & m;
      OP_SRA:    return 32'($signed(sign_extend(a, w)) >>> amount) & m;
      OP_MUL: begin
        product = 64'(a) * 64'(b);
        return product[31:0] & m;
      end
      OP_CMPEQ:  return {31'd0, a == b};
      OP_CMPLT:  return {31'd0, $signed(sign_extend(a, w)) < $signed(sign_extend(b, w))};
      OP_CMPLTU: return {31'd0, a < b};
      default:   return 32'd0;
    endcase
  endfunction

  // ==========================================================================
  // Micro-op execution in program order
  // ==========================================================================

  // A LOAD takes load_value, the beat that belongs to it. A STORE returns
  // the stored register in store_value, with store_known marking the bits
  // that the model can vouch for.
  function automatic void execute(bit [127:0] uop, bit [63:0] scalar, bit [255:0] load_value,
                                  output bit [255:0] store_value, output bit [255:0] store_known);
    uop_fields_t f;
    int          w;
    int          count;
    bit [31:0]   a;
    bit [31:0]   b;
    bit [31:0]   x;
    bit          a_known;
    bit          b_known;
    bit [255:0]  result;
    bit [255:0]  result_known;
    bit [31:0]   mask;
    bit [31:0]   mask_known;

    f           = decode(uop);
    w           = element_bits(f.width);
    count       = 256 / w;
    store_value = '0;
    store_known = '0;

    // ALU and multiply
    if (is_alu_write(f.op)) begin
      result       = vreg[f.vo];
      result_known = vreg_known[f.vo];
      for (int e = 0; e < count; e++) begin
        a       = get_element(vreg[f.vs1], w, e);
        a_known = get_element(vreg_known[f.vs1], w, e) == element_mask(w);
        if (f.use_scalar) begin
          b       = scalar[31:0] & element_mask(w);
          b_known = 1'b1;
        end
        else begin
          b       = get_element(vreg[f.vs2], w, e);
          b_known = get_element(vreg_known[f.vs2], w, e) == element_mask(w);
        end
        x = alu_result(f.op, w, a, b);

        if (!f.masked || (mreg_known[f.vm][e] && mreg[f.vm][e])) begin
          result       = put_element(result, w, e, x);
          result_known = put_element(result_known, w, e, (a_known && b_known) ? 32'hFFFF_FFFF : 32'd0);
        end
        else if (!mreg_known[f.vm][e]) begin
          result_known = put_element(result_known, w, e, 32'd0);
        end
      end
      vreg[f.vd]       = result;
      vreg_known[f.vd] = result_known;
    end

    // Compares into a mask register
    else if (is_compare(f.op)) begin
      mask       = '0;
      mask_known = 32'hFFFF_FFFF;
      for (int e = 0; e < count; e++) begin
        a       = get_element(vreg[f.vs1], w, e);
        a_known = get_element(vreg_known[f.vs1], w, e) == element_mask(w);
        if (f.use_scalar) begin
          b       = scalar[31:0] & element_mask(w);
          b_known = 1'b1;
        end
        else begin
          b       = get_element(vreg[f.vs2], w, e);
          b_known = get_element(vreg_known[f.vs2], w, e) == element_mask(w);
        end
        x             = alu_result(f.op, w, a, b);
        mask[e]       = x[0];
        mask_known[e] = a_known && b_known;
      end
      mreg[f.md]       = mask;
      mreg_known[f.md] = mask_known;
    end

    // Load and store
    else if (f.op == OP_LOAD) begin
      vreg[f.vd]       = load_value;
      vreg_known[f.vd] = '1;
    end
    else if (f.op == OP_STORE) begin
      store_value = vreg[f.vs1];
      store_known = vreg_known[f.vs1];
    end
  endfunction

endpackage
