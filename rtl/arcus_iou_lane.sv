// IoU lane

module arcus_iou_lane (
  input  logic        clk,
  input  logic [8:0]  held_x0,
  input  logic [7:0]  held_y0,
  input  logic [8:0]  held_x1,
  input  logic [7:0]  held_y1,
  input  logic        held_class,
  input  logic [8:0]  candidate_x0,
  input  logic [7:0]  candidate_y0,
  input  logic [8:0]  candidate_x1,
  input  logic [7:0]  candidate_y1,
  input  logic        candidate_class,
  input  logic [16:0] candidate_area,
  input  logic [7:0]  iou_max,
  output logic        overlap
);

  // Intersection edges
  logic [8:0] left;
  logic [8:0] right;
  logic [7:0] top;
  logic [7:0] bottom;

  assign left = (held_x0 > candidate_x0) ? held_x0 : candidate_x0;
  assign right = (held_x1 < candidate_x1) ? held_x1 : candidate_x1;
  assign top = (held_y0 > candidate_y0) ? held_y0 : candidate_y0;
  assign bottom = (held_y1 < candidate_y1) ? held_y1 : candidate_y1;

  // Widths and heights
  logic [8:0] inter_width;
  logic [7:0] inter_height;
  logic [8:0] held_width;
  logic [7:0] held_height;
  logic [3:0] class_match;

  always_ff @(posedge clk) begin
    inter_width <= (right >= left) ? right - left + 9'd1 : 9'd0;
    inter_height <= (bottom >= top) ? bottom - top + 8'd1 : 8'd0;
    held_width <= held_x1 - held_x0 + 9'd1;
    held_height <= held_y1 - held_y0 + 8'd1;
    class_match[0] <= held_class == candidate_class;
  end

  // Areas
  logic [16:0] inter_area;
  logic [16:0] held_area;

  always_ff @(posedge clk) begin
    inter_area <= 17'(inter_width) * 17'(inter_height);
    held_area <= 17'(held_width) * 17'(held_height);
    class_match[1] <= class_match[0];
  end

  // Union
  logic [16:0] union_area;
  logic [16:0] inter_area_union;

  always_ff @(posedge clk) begin
    union_area <= held_area + candidate_area - inter_area;
    inter_area_union <= inter_area;
    class_match[2] <= class_match[1];
  end

  // Threshold times union
  logic [24:0] union_scaled;
  logic [16:0] inter_area_scaled;

  always_ff @(posedge clk) begin
    union_scaled <= 25'(union_area) * 25'(iou_max);
    inter_area_scaled <= inter_area_union;
    class_match[3] <= class_match[2];
  end

  // Compare 256 times the intersection
  always_ff @(posedge clk) begin
    overlap <= class_match[3] & ({inter_area_scaled, 8'd0} > union_scaled);
  end

endmodule
