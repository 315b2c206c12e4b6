// Tile comparison definitions

package rse_compare_pkg;

  // Run classes, by the share of candidate pairs inside the cutoff
  typedef enum logic [2:0] {
    CLASS_NONE,
    CLASS_WORKLOAD,
    CLASS_CELLS,
    CLASS_HALF,
    CLASS_ALL,
    CLASS_CORNERS
  } run_class_t;

  localparam int CLASSES = 6;
  localparam string CLASS_NAMES [CLASSES] = '{"none", "workload", "cells", "half", "all", "corners"};

  localparam longint unsigned DISPLACEMENT_MAX = (64'd1 << 23) - 1;

  // Form r2 as Distance steps 1 to 3 give it
  function automatic longint unsigned square_distance(logic [23:0] home [3], logic [23:0] neighbor [3]);
    logic signed [23:0] difference;
    longint unsigned sum = 0;
    for (int axis = 0; axis < 3; axis++) begin
      difference = home[axis] - neighbor[axis];
      sum += longint'(difference) * longint'(difference);
    end
    return sum;
  endfunction

  // Take r2[47:16], the value that Distance step 4 compares with CUTOFF_SQ
  function automatic longint unsigned cutoff_term(longint unsigned r2);
    return r2 >> 16;
  endfunction

  function automatic longint unsigned root_floor(longint unsigned value);
    longint unsigned root = 0;
    longint unsigned trial;
    for (int position = 31; position >= 0; position--) begin
      trial = root | (64'd1 << position);
      if (trial * trial <= value) root = trial;
    end
    return root;
  endfunction

  function automatic longint unsigned root_ceiling(longint unsigned value);
    longint unsigned root = root_floor(value);
    return root * root < value ? root + 1 : root;
  endfunction

  // Find axis displacements whose r2[47:16] is exactly the target. The first
  // axis takes at most the given length, and the last axis does the fine step.
  function automatic bit displacement_for(longint unsigned target, longint unsigned first_limit,
                                          output longint unsigned length [3]);
    longint unsigned low = target << 16;
    longint unsigned rest;
    longint unsigned sum;

    length = '{0, 0, 0};
    if (target > (longint'(3) << 30)) return 1'b0;
    length[0] = root_floor(low);
    if (length[0] > first_limit) length[0] = first_limit;
    if (length[0] > DISPLACEMENT_MAX) length[0] = DISPLACEMENT_MAX;
    rest = low - length[0] * length[0];
    length[1] = root_floor(rest);
    if (length[1] > DISPLACEMENT_MAX) length[1] = DISPLACEMENT_MAX;

    // Near the largest targets every axis is long, so search the second axis
    for (int attempt = 0; attempt < 4096 && length[1] > 0; attempt++) begin
      rest = low - length[0] * length[0] - length[1] * length[1];
      length[2] = root_ceiling(rest);
      sum = length[0] * length[0] + length[1] * length[1] + length[2] * length[2];
      if (length[2] <= DISPLACEMENT_MAX && cutoff_term(sum) == target) return 1'b1;
      length[1]--;
    end
    rest = low - length[0] * length[0] - length[1] * length[1];
    length[2] = root_ceiling(rest);
    sum = length[0] * length[0] + length[1] * length[1] + length[2] * length[2];
    return length[2] <= DISPLACEMENT_MAX && cutoff_term(sum) == target;
  endfunction

endpackage
