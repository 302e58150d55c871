// Suppression and decoding reference

package post_reference;

  import arcus_pkg::*;

  // Settings
  int unsigned grid_shift = 4;
  int unsigned due_margin = 32;
  int unsigned iou_max = 128;

  // Logical store and the results of finished frames
  box_t        held[$];
  logic [63:0] leaving[$];
  logic [63:0] expected_beats[$];
  int          expected_counts[$];
  int          overflow_count;
  int          box_index;

  function automatic int area(box_t b);
    return (int'(b.x1) - int'(b.x0) + 1) * (int'(b.y1) - int'(b.y0) + 1);
  endfunction

  function automatic bit overlaps(box_t a, box_t b);
    int left;
    int right;
    int top;
    int bottom;
    int inter;
    int union_area;
    if (a.class_id != b.class_id) begin
      return 1'b0;
    end
    left = (a.x0 > b.x0) ? int'(a.x0) : int'(b.x0);
    right = (a.x1 < b.x1) ? int'(a.x1) : int'(b.x1);
    top = (a.y0 > b.y0) ? int'(a.y0) : int'(b.y0);
    bottom = (a.y1 < b.y1) ? int'(a.y1) : int'(b.y1);
    inter = 0;
    if (right >= left && bottom >= top) begin
      inter = (right - left + 1) * (bottom - top + 1);
    end
    union_area = area(a) + area(b) - inter;
    return 256 * longint'(inter) > longint'(iou_max) * longint'(union_area);
  endfunction

  // Move boxes whose bottom plus margin lies above the line
  function automatic void leave_above(int line);
    box_t kept[$];
    foreach (held[k]) begin
      if (int'(held[k].y1) + int'(due_margin) < line) begin
        leaving.push_back(held[k]);
      end else begin
        kept.push_back(held[k]);
      end
    end
    held = kept;
  endfunction

  // Rules 1 to 6 for one box of grid row gy; returns 1 on overflow
  function automatic bit apply_box(box_t b, int gy);
    box_t kept[$];
    bit   any_overlap;
    int   weakest;
    leave_above(gy << grid_shift);
    box_index++;
    any_overlap = 1'b0;
    foreach (held[k]) begin
      if (overlaps(held[k], b)) begin
        any_overlap = 1'b1;
        if (held[k].score >= b.score) begin
          return 1'b0;
        end
      end
    end
    if (any_overlap) begin
      foreach (held[k]) begin
        if (!overlaps(held[k], b)) begin
          kept.push_back(held[k]);
        end
      end
      kept.push_back(b);
      held = kept;
      return 1'b0;
    end
    if (held.size() < STORE_ENTRIES) begin
      held.push_back(b);
      return 1'b0;
    end
    weakest = 0;
    foreach (held[k]) begin
      if (held[k].score < held[weakest].score ||
          (held[k].score == held[weakest].score && held[k].seq > held[weakest].seq)) begin
        weakest = k;
      end
    end
    overflow_count++;
    if (b.score > held[weakest].score) begin
      held.delete(weakest);
      held.push_back(b);
    end
    return 1'b1;
  endfunction

  function automatic void apply_row(int gy);
    leave_above((gy + 1) << grid_shift);
  endfunction

  // End of frame: everything leaves, and the frame's set is final
  function automatic void apply_frame();
    foreach (held[k]) begin
      leaving.push_back(held[k]);
    end
    held.delete();
    expected_counts.push_back(leaving.size());
    foreach (leaving[k]) begin
      expected_beats.push_back(leaving[k]);
    end
    leaving.delete();
  endfunction

  function automatic void clear();
    held.delete();
    leaving.delete();
    expected_beats.delete();
    expected_counts.delete();
    overflow_count = 0;
    box_index = 0;
  endfunction

  // Box decoding as the interface defines it
  function automatic int clamp(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic box_t decode(input logic [31:0] lookup[256], input frame_cfg_t cfg,
                                  input logic [63:0] logits, input int gx, input int gy,
                                  input int anchor, input int seq, output bit keep);
    box_t       b;
    logic [7:0] l [8];
    int         g;
    int         cx;
    int         cy;
    int         w;
    int         h;
    int         class_id;
    longint     score;
    for (int k = 0; k < 8; k++) begin
      l[k] = logits[8 * k +: 8];
    end
    g = int'(cfg.grid_shift);
    cx = (gx << g) + ((int'(lookup[l[0]][15:0]) << g) >> 16);
    cy = (gy << g) + ((int'(lookup[l[1]][15:0]) << g) >> 16);
    w = (int'(cfg.anchor_width[anchor]) * int'(lookup[l[2]][31:16])) >> 8;
    h = (int'(cfg.anchor_height[anchor]) * int'(lookup[l[3]][31:16])) >> 8;
    class_id = ($signed(l[6]) > $signed(l[5])) ? 1 : 0;
    score = (longint'(lookup[l[4]][15:0]) * longint'(lookup[class_id ? l[6] : l[5]][15:0])) >> 16;
    b = '0;
    b.x0 = 9'(clamp(cx - (w >> 1), 0, int'(cfg.frame_width) - 1));
    b.x1 = 9'(clamp(cx + (w >> 1), 0, int'(cfg.frame_width) - 1));
    b.y0 = 8'(clamp(cy - (h >> 1), 0, int'(cfg.frame_height) - 1));
    b.y1 = 8'(clamp(cy + (h >> 1), 0, int'(cfg.frame_height) - 1));
    b.class_id = 1'(class_id);
    b.score = 16'(score);
    b.seq = 12'(seq);
    keep = b.score >= cfg.score_min;
    return b;
  endfunction

endpackage
