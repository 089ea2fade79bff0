package ebcot_monitor;

  localparam int LOADER = 0;
  localparam int HULL = 1;
  localparam int RATE = 2;
  localparam int MERGE = 3;
  localparam int RING = 4;
  localparam int CODER = 5;
  localparam int UNITS = CODER + 5;

  // every clock gate of the design reports here, the clones that the layout adds included
  int gates [UNITS] = '{default: 0};
  int unknown_gates = 0;
  string unknown_path = "";
  longint edges [UNITS] = '{default: 0};
  realtime last_edge [UNITS] = '{default: -1.0};

  // column checks, one per coder of the RTL
  int column_checks = 0;
  longint columns_checked = 0;
  longint right_neighbours_significant = 0;
  int column_errors = 0;

  function automatic bit contains(input string text, input string part);
    if (part.len() > text.len()) return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int unit_of(input string path);
    if (contains(path, "u_loader_gate")) return LOADER;
    if (contains(path, "u_hull_gate")) return HULL;
    if (contains(path, "u_rate_gate")) return RATE;
    if (contains(path, "u_merge_gate")) return MERGE;
    if (contains(path, "u_ring_gate")) return RING;
    for (int coder = 0; coder < 5; coder++) begin
      if (contains(path, $sformatf("u_coder[%0d]", coder))) return CODER + coder;
    end
    return -1;
  endfunction

  function automatic string unit_name(input int unit);
    case (unit)
      LOADER: return "loader";
      HULL: return "hull";
      RATE: return "rate search";
      MERGE: return "merge";
      RING: return "ring";
      default: return $sformatf("coder %0d", unit - CODER);
    endcase
  endfunction

endpackage
