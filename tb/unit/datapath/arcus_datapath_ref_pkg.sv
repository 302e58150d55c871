// Datapath reference for the unit benches

package arcus_datapath_ref_pkg;

  import arcus_pkg::*;

  // Random numbers, the same in every simulator for one seed
  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  function automatic void seed_random(input int unsigned seed);
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'hbf58476d1ce4e5b9);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int unsigned random32();
    return 32'(random64() >> 16);
  endfunction

  // Uniform in low to high, both included
  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int index = 0; index < 8; index++) begin
      word[32 * index +: 32] = random32();
    end
    return word;
  endfunction

  // Requantize one accumulator as the interface document's arithmetic states
  function automatic logic [7:0] requantize(input logic [23:0] acc, input logic [31:0] param, input bit relu);
    longint value;
    longint bias;
    longint scale;
    int     shift;
    value = longint'(signed'(acc));
    bias = longint'(signed'(param[31:16]));
    scale = longint'(param[15:5]);
    shift = int'(param[4:0]);
    value = (value + bias) * scale;
    if (shift > 0) begin
      value = value + (longint'(1) << (shift - 1));
    end
    value = value >>> shift;
    if (value < -128) begin
      value = -128;
    end
    if (value > 127) begin
      value = 127;
    end
    if (relu && value < 0) begin
      value = 0;
    end
    return 8'(value);
  endfunction

  function automatic logic [63:0] requantize_group(input logic [191:0] acc, input logic [255:0] params,
                                                   input bit relu);
    logic [63:0] result;
    for (int channel = 0; channel < 8; channel++) begin
      result[8 * channel +: 8] = requantize(acc[24 * channel +: 24], params[32 * channel +: 32], relu);
    end
    return result;
  endfunction

  function automatic logic [63:0] byte_max(input logic [63:0] first, input logic [63:0] second);
    logic [63:0] result;
    for (int index = 0; index < 8; index++) begin
      if (signed'(first[8 * index +: 8]) > signed'(second[8 * index +: 8])) begin
        result[8 * index +: 8] = first[8 * index +: 8];
      end else begin
        result[8 * index +: 8] = second[8 * index +: 8];
      end
    end
    return result;
  endfunction

  // Row buffer write of one output group
  typedef struct {
    int bank;
    int addr;
    bit upper;
    bit take_max;
  } place_t;

  // Place output pixel (Y, X), group og of a layer in the next layer's ring
  function automatic place_t place(input layer_desc_t layer, input layer_desc_t next_layer,
                                   input int out_y, input int out_x, input int group, input bit take_max);
    place_t result;
    int     channels;
    int     byte_index;
    int     word;
    int     slot;
    channels = 8 * int'(layer.out_groups);
    byte_index = out_x * channels + 8 * group;
    word = byte_index / 16;
    result.upper = (byte_index / 8) % 2 == 1;
    result.take_max = take_max;
    if (next_layer.kernel3) begin
      slot = int'(next_layer.ring_base) + out_y % 3;
      result.bank = slot % 4;
      result.addr = 80 * (slot / 4) + word;
    end else begin
      result.bank = word % 4;
      result.addr = 80 * (int'(next_layer.ring_base) / 4) + word / 4;
    end
    return result;
  endfunction

  function automatic layer_desc_t make_layer(input int width, input int height, input int in_groups,
                                             input int out_groups, input bit kernel3, input bit pool,
                                             input bit relu, input int ring_base, input int weight_base,
                                             input int param_base);
    layer_desc_t layer;
    layer.width = 9'(width);
    layer.height = 8'(height);
    layer.in_groups = 5'(in_groups);
    layer.out_groups = 4'(out_groups);
    layer.kernel3 = kernel3;
    layer.pool = pool;
    layer.relu = relu;
    layer.ring_base = 4'(ring_base);
    layer.weight_base = 10'(weight_base);
    layer.param_base = 10'(param_base);
    return layer;
  endfunction

  // Reference program of the specification, with weight and parameter words packed in layer order
  function automatic void reference_program(output layer_desc_t layers [8], output int layer_count);
    layers[0] = make_layer(320, 192, 1, 1, 1'b1, 1'b1, 1'b1, 0, 0, 9);
    layers[1] = make_layer(160, 96, 2, 2, 1'b1, 1'b1, 1'b1, 3, 10, 46);
    layers[2] = make_layer(80, 48, 4, 4, 1'b1, 1'b1, 1'b1, 6, 48, 192);
    layers[3] = make_layer(40, 24, 8, 6, 1'b1, 1'b1, 1'b1, 9, 196, 628);
    layers[4] = make_layer(20, 12, 12, 3, 1'b0, 1'b0, 1'b0, 12, 634, 670);
    for (int index = 5; index < 8; index++) begin
      layers[index] = '0;
    end
    layer_count = 5;
  endfunction

endpackage
