// Picture-order reference model of the deblocking filter rules.
package dbf_model_pkg;

  import dbf_pkg::*;

  // The larger functions carry a pragma that keeps them out of line in the
  // compiled simulation. Inlined at every call site of the testbench they
  // gave one coroutine of several million lines, too large to compile.

  typedef logic [7:0] plane_t[];                  // one component, raster order
  typedef dbf_mode_record_t record_array_t[];     // one record per luma 4x4 block, raster order
  typedef logic [3:0][7:0][7:0] lanes_t;          // lane, distance from the edge, sample
  typedef int sample_rows_t [4][8];

  // CODING BLOCK FOR THE RECORD BUILDER
  typedef struct packed {
    logic [12:0]        x;                // luma samples, multiple of 4
    logic [12:0]        y;
    logic [7:0]         width;            // 4 to 128
    logic [7:0]         height;
    logic [7:0]         tb_width;         // transform block size, divides the block size
    logic [7:0]         tb_height;
    logic [1:0]         pred_mode;
    logic signed [10:0] mv_x;
    logic signed [10:0] mv_y;
    logic [3:0]         ref_id;
    logic [5:0]         qp_y;
    logic signed [4:0]  beta_offset_div2;
    logic signed [4:0]  tc_offset_div2;
    logic [2:0]         coded;            // Cr, Cb, Y
    logic [2:0]         transform_skip;
    logic               bdpcm_luma;
    logic               bdpcm_chroma;
    logic               lossless;
  } dbf_block_t;

  typedef dbf_block_t block_array_t[];

  typedef struct packed {
    logic [12:0] x;
    logic [12:0] y;
    logic [7:0]  width;
    logic [7:0]  height;
  } region_t;

  // THRESHOLD TABLES
  localparam int BETA_TABLE [64] = '{
     0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,
     6,  7,  8,  9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 20, 22, 24,
    26, 28, 30, 32, 34, 36, 38, 40, 42, 44, 46, 48, 50, 52, 54, 56,
    58, 60, 62, 64, 66, 68, 70, 72, 74, 76, 78, 80, 82, 84, 86, 88
  };

  localparam int TC_TABLE_VVC [66] = '{
      0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,
      0,   0,   3,   4,   4,   4,   4,   5,   5,   5,   5,   7,   7,   8,   9,  10,
     10,  11,  13,  14,  15,  17,  19,  21,  24,  25,  29,  33,  36,  41,  45,  51,
     57,  64,  71,  80,  89, 100, 112, 125, 141, 157, 177, 198, 222, 250, 280, 314,
    352, 395
  };

  localparam int TC_TABLE_HEVC [54] = '{
     0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,
     0,  0,  1,  1,  1,  1,  1,  1,  1,  1,  1,  2,  2,  2,  2,  3,
     3,  3,  3,  4,  4,  4,  5,  5,  6,  6,  7,  8,  9, 10, 11, 13,
    14, 16, 18, 20, 22, 24
  };

  localparam int HEVC_CHROMA_QP [14] = '{29, 30, 31, 32, 33, 33, 34, 34, 35, 35, 36, 36, 37, 37};

  localparam int LONG_WEIGHT_7 [7] = '{59, 50, 41, 32, 23, 14, 5};
  localparam int LONG_CLIP_7 [7]   = '{6, 5, 4, 3, 2, 1, 1};
  localparam int LONG_WEIGHT_5 [5] = '{58, 45, 32, 19, 6};
  localparam int LONG_CLIP_5 [5]   = '{6, 5, 4, 3, 2};
  localparam int LONG_WEIGHT_3 [3] = '{53, 32, 11};
  localparam int LONG_CLIP_3 [3]   = '{6, 4, 2};

  // ARITHMETIC
  function automatic int clip3(int low, int high, int value);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int clip1(int value);
    return clip3(0, 255, value);
  endfunction

  function automatic int abs_int(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int min_int(int a, int b);
    return a < b ? a : b;
  endfunction

  // PICTURE GEOMETRY
  function automatic int chroma_shift(dbf_config_t configuration, int component);
    return (component != 0 && configuration.chroma420) ? 1 : 0;
  endfunction

  function automatic int plane_width(dbf_config_t configuration, int component);
    return int'(configuration.width) >> chroma_shift(configuration, component);
  endfunction

  function automatic int plane_height(dbf_config_t configuration, int component);
    return int'(configuration.height) >> chroma_shift(configuration, component);
  endfunction

  function automatic int ctu_size(dbf_config_t configuration);
    return configuration.ctu64 ? 64 : 128;
  endfunction

  function automatic dbf_mode_record_t record_at(dbf_config_t configuration, const ref record_array_t records,
                                                 input int x, input int y);
    int index;
    index = (y >> 2) * (int'(configuration.width) >> 2) + (x >> 2);
    return records[index];
  endfunction

  // THRESHOLDS
  function automatic int beta_value(logic hevc, int qp, int beta_offset_div2);
    if (hevc) return BETA_TABLE[clip3(0, 51, qp + 2 * beta_offset_div2)];
    return BETA_TABLE[clip3(0, 63, qp + 2 * beta_offset_div2)];
  endfunction

  function automatic int tc_value(logic hevc, int qp, int bs, int tc_offset_div2);
    if (hevc) return TC_TABLE_HEVC[clip3(0, 53, qp + 2 * (bs - 1) + 2 * tc_offset_div2)];
    return (TC_TABLE_VVC[clip3(0, 65, qp + 2 * (bs - 1) + 2 * tc_offset_div2)] + 2) >> 2;
  endfunction

  // BOUNDARY STRENGTH
  function automatic logic transform_edge(dbf_mode_record_t record, logic horizontal);
    return horizontal ? record.tr_edge_top : record.tr_edge_left;
  endfunction

  function automatic logic prediction_edge(dbf_mode_record_t record, logic horizontal);
    return horizontal ? record.pred_edge_top : record.pred_edge_left;
  endfunction

  function automatic logic [1:0] size_class(dbf_mode_record_t record, logic horizontal);
    return horizontal ? record.tb_height_class : record.tb_width_class;
  endfunction

  // Differences wrap at 2^11 because the records keep only the low 11 bits of each vector.
  function automatic logic vectors_differ(dbf_mode_record_t p, dbf_mode_record_t q, int threshold);
    logic signed [10:0] difference_x;
    logic signed [10:0] difference_y;
    difference_x = q.mv_x - p.mv_x;
    difference_y = q.mv_y - p.mv_y;
    return abs_int(int'(difference_x)) >= threshold || abs_int(int'(difference_y)) >= threshold;
  endfunction

  function automatic int boundary_strength(logic hevc, int component, logic horizontal,
                                           dbf_mode_record_t p, dbf_mode_record_t q);
    /*verilator no_inline_task*/
    if (hevc) begin
      if (p.pred_mode == PRED_INTRA || q.pred_mode == PRED_INTRA) return 2;
      if (p.pred_mode == PRED_PALETTE || q.pred_mode == PRED_PALETTE) return 2;
      if (transform_edge(q, horizontal) && (p.coded[0] || q.coded[0])) return 1;
      if (!prediction_edge(q, horizontal)) return 0;
      if (p.pred_mode != q.pred_mode) return 1;
      if (q.pred_mode == PRED_INTER && p.ref_id != q.ref_id) return 1;
      return vectors_differ(p, q, 16) ? 1 : 0;
    end

    if (component == 0 && p.bdpcm_luma && q.bdpcm_luma) return 0;
    if (component != 0 && p.bdpcm_chroma && q.bdpcm_chroma) return 0;
    if (p.pred_mode == PRED_INTRA || q.pred_mode == PRED_INTRA) return 2;
    if (transform_edge(q, horizontal) && (p.coded[component] || q.coded[component])) return 1;
    if (!prediction_edge(q, horizontal) || component != 0) return 0;
    if (p.pred_mode != q.pred_mode) return 1;
    if (q.pred_mode == PRED_INTER) return (p.ref_id != q.ref_id || vectors_differ(p, q, 8)) ? 1 : 0;
    if (q.pred_mode == PRED_IBC) return vectors_differ(p, q, 8) ? 1 : 0;
    return 0;
  endfunction

  function automatic logic side_enable(dbf_mode_record_t record, int component);
    if (record.pred_mode == PRED_PALETTE) return 1'b0;
    return component == 0 ? !record.bdpcm_luma : !record.bdpcm_chroma;
  endfunction

  // QP
  function automatic int chroma_qp(dbf_config_t configuration, int component, int average_qp);
    /*verilator no_inline_task*/
    int offset;
    int qpi;
    int qpc;
    offset = component == 1 ? int'(configuration.cb_qp_offset) : int'(configuration.cr_qp_offset);
    qpi = average_qp + offset;
    if (!configuration.hevc) return clip3(0, 63, qpi);

    if (!configuration.chroma420) qpc = min_int(qpi, 51);
    else if (qpi < 30) qpc = qpi;
    else if (qpi > 43) qpc = qpi - 6;
    else qpc = HEVC_CHROMA_QP[qpi - 30];
    return clip3(0, 63, qpc);
  endfunction

  // HALF PARAMETER ACCESS
  // The half's member named edge is a reserved word that no tool accepts in an expression, so
  // the model reaches it through its bits (the last member, so the low bits).
  function automatic dbf_edge_params_t edge_of(dbf_half_params_t half);
    return dbf_edge_params_t'(half[$bits(dbf_edge_params_t) - 1:0]);
  endfunction

  function automatic dbf_grid4_params_t grid4_of(dbf_half_params_t half);
    return half.grid4;
  endfunction

  function automatic dbf_half_params_t half_of(dbf_grid4_params_t grid4, dbf_edge_params_t main_edge);
    return {grid4, main_edge};
  endfunction

  // PARAMETERS OF ONE HALF
  function automatic dbf_edge_params_t edge_params(dbf_config_t configuration, int component, logic horizontal,
                                                   logic ctu_boundary, dbf_mode_record_t p,
                                                   dbf_mode_record_t q);
    /*verilator no_inline_task*/
    dbf_edge_params_t params;
    int average_qp;
    int length_p;
    int length_q;
    int chroma_class;

    params = '0;
    params.bs = 2'(boundary_strength(configuration.hevc, component, horizontal, p, q));
    average_qp = (int'(p.qp_y) + int'(q.qp_y) + 1) >> 1;
    params.qp = 6'(component == 0 ? average_qp : chroma_qp(configuration, component, average_qp));

    if (component == 0 || configuration.hevc) begin
      params.beta_offset_div2 = q.beta_offset_div2;
      params.tc_offset_div2 = q.tc_offset_div2;
    end else if (component == 1) begin
      params.beta_offset_div2 = configuration.cb_beta_offset_div2;
      params.tc_offset_div2 = configuration.cb_tc_offset_div2;
    end else begin
      params.beta_offset_div2 = configuration.cr_beta_offset_div2;
      params.tc_offset_div2 = configuration.cr_tc_offset_div2;
    end

    params.enable_p = side_enable(p, component);
    params.enable_q = side_enable(q, component);
    params.lossless_p = p.lossless;
    params.lossless_q = q.lossless;

    // Maximum lengths
    if (configuration.hevc) begin
      length_p = component == 0 ? 3 : 1;
      length_q = length_p;
    end else if (component == 0) begin
      if (size_class(p, horizontal) == 0 || size_class(q, horizontal) == 0
          || transform_edge(p, horizontal) || prediction_edge(p, horizontal)) begin
        length_p = 1;
        length_q = 1;
      end else begin
        length_p = size_class(p, horizontal) == 3 ? 7 : 3;
        length_q = size_class(q, horizontal) == 3 ? 7 : 3;
      end
      if (ctu_boundary) length_p = min_int(length_p, 3);
    end else begin
      chroma_class = configuration.chroma420 ? 2 : 1;
      if (int'(size_class(p, horizontal)) >= chroma_class && int'(size_class(q, horizontal)) >= chroma_class) begin
        length_p = 3;
        length_q = 3;
      end else begin
        length_p = 1;
        length_q = 1;
      end
      if (ctu_boundary) length_p = 1;
    end
    params.max_length_p = 3'(length_p);
    params.max_length_q = 3'(length_q);
    return params;
  endfunction

  function automatic dbf_grid4_params_t grid4_params(dbf_edge_params_t source);
    /*verilator no_inline_task*/
    dbf_grid4_params_t params;
    params.bs = source.bs;
    params.qp = source.qp;
    params.beta_offset_div2 = source.beta_offset_div2;
    params.tc_offset_div2 = source.tc_offset_div2;
    params.enable_p = source.enable_p;
    params.enable_q = source.enable_q;
    params.lossless_p = source.lossless_p;
    params.lossless_q = source.lossless_q;
    return params;
  endfunction

  // PARAMETERS OF ONE SEGMENT REQUEST
  // Fields of a half with bS 0 are left at 0 where the edge does not exist.
  function automatic dbf_segment_params_t segment_params(dbf_config_t configuration, const ref record_array_t records,
                                                         input dbf_segment_request_t request);
    /*verilator no_inline_task*/
    dbf_segment_params_t params;
    dbf_mode_record_t record_p;
    dbf_mode_record_t record_q;
    dbf_edge_params_t main_edge;
    dbf_grid4_params_t grid4;
    int component;
    int shift;
    int position;      // edge position across the edge, component samples
    int along;         // first lane of the half along the edge, component samples
    int edge_limit;
    int luma_across;
    int luma_along;
    logic horizontal;
    logic luma_grid4;

    component = int'(request.component);
    horizontal = request.horizontal;
    shift = chroma_shift(configuration, component);
    position = horizontal ? int'(request.y) : int'(request.x);
    edge_limit = horizontal ? plane_height(configuration, component) : plane_width(configuration, component);
    luma_grid4 = component == 0 && !configuration.hevc;

    params = '0;
    params.horizontal = horizontal;
    params.component = request.component;
    params.ctu_boundary = horizontal && position > 0 && position < edge_limit && ((position << shift) % ctu_size(configuration)) == 0;

    for (int half = 0; half < 2; half++) begin
      along = (horizontal ? int'(request.x) : int'(request.y)) + 2 * half;
      luma_along = along << shift;
      luma_across = position << shift;

      main_edge = '0;
      if (position > 0 && position < edge_limit) begin
        record_q = horizontal ? record_at(configuration, records, luma_along, luma_across)
                              : record_at(configuration, records, luma_across, luma_along);
        record_p = horizontal ? record_at(configuration, records, luma_along, luma_across - 1)
                              : record_at(configuration, records, luma_across - 1, luma_along);
        if (transform_edge(record_q, horizontal) || prediction_edge(record_q, horizontal))
          main_edge = edge_params(configuration, component, horizontal, params.ctu_boundary, record_p, record_q);
      end

      grid4 = '0;
      if (luma_grid4 && position >= 8 && position - 4 < edge_limit) begin
        record_q = horizontal ? record_at(configuration, records, luma_along, position - 4)
                              : record_at(configuration, records, position - 4, luma_along);
        record_p = horizontal ? record_at(configuration, records, luma_along, position - 5)
                              : record_at(configuration, records, position - 5, luma_along);
        if (transform_edge(record_q, horizontal) || prediction_edge(record_q, horizontal))
          grid4 = grid4_params(edge_params(configuration, 0, horizontal, 1'b0, record_p, record_q));
      end

      params.half[half] = half_of(grid4, main_edge);
    end
    return params;
  endfunction

  // LUMA DECISION AND FILTERS
  function automatic int long_weight(int length, int position);
    if (length == 7) return LONG_WEIGHT_7[position];
    if (length == 5) return LONG_WEIGHT_5[position];
    return LONG_WEIGHT_3[position];
  endfunction

  function automatic int long_clip(int length, int position);
    if (length == 7) return LONG_CLIP_7[position];
    if (length == 5) return LONG_CLIP_5[position];
    return LONG_CLIP_3[position];
  endfunction

  function automatic int long_middle(int length_p, int length_q, int p[8], int q[8]);
    /*verilator no_inline_task*/
    if (length_p == 7 && length_q == 7)
      return (p[6] + p[5] + p[4] + p[3] + p[2] + p[1] + 2 * (p[0] + q[0])
              + q[1] + q[2] + q[3] + q[4] + q[5] + q[6] + 8) >> 4;
    if (length_p + length_q == 12)
      return (p[5] + p[4] + p[3] + p[2] + 2 * (p[1] + p[0] + q[0] + q[1])
              + q[2] + q[3] + q[4] + q[5] + 8) >> 4;
    if (length_p == 5 && length_q == 5)
      return (p[4] + p[3] + 2 * (p[2] + p[1] + p[0] + q[0] + q[1] + q[2]) + q[3] + q[4] + 8) >> 4;
    if (length_p == 7 && length_q == 3)
      return (p[6] + p[5] + p[4] + p[3] + p[2] + p[1] + 2 * (p[0] + q[2]) + 3 * (q[0] + q[1]) + 8) >> 4;
    if (length_p == 3 && length_q == 7)
      return (q[6] + q[5] + q[4] + q[3] + q[2] + q[1] + 2 * (q[0] + p[2]) + 3 * (p[0] + p[1]) + 8) >> 4;
    return (p[3] + p[2] + p[1] + p[0] + q[0] + q[1] + q[2] + q[3] + 4) >> 3;
  endfunction

  function automatic void long_filter_lane(int length_p, int length_q, int tc, input int p[8], input int q[8],
                                           inout int filtered_p[8], inout int filtered_q[8]);
    /*verilator no_inline_task*/
    int middle;
    int reference_p;
    int reference_q;
    int bound;
    middle = long_middle(length_p, length_q, p, q);
    reference_p = (p[length_p] + p[length_p - 1] + 1) >> 1;
    reference_q = (q[length_q] + q[length_q - 1] + 1) >> 1;

    for (int i = 0; i < length_p; i++) begin
      bound = (tc * long_clip(length_p, i)) >> 1;
      filtered_p[i] = clip3(p[i] - bound, p[i] + bound,
                            (middle * long_weight(length_p, i) + reference_p * (64 - long_weight(length_p, i)) + 32) >> 6);
    end

    for (int i = 0; i < length_q; i++) begin
      bound = (tc * long_clip(length_q, i)) >> 1;
      filtered_q[i] = clip3(q[i] - bound, q[i] + bound,
                            (middle * long_weight(length_q, i) + reference_q * (64 - long_weight(length_q, i)) + 32) >> 6);
    end
  endfunction

  function automatic void strong_filter_lane(logic hevc, int tc, input int p[8], input int q[8],
                                             inout int filtered_p[8], inout int filtered_q[8]);
    /*verilator no_inline_task*/
    int k0;
    int k1;
    int k2;
    k0 = hevc ? 2 : 3;
    k1 = 2;
    k2 = hevc ? 2 : 1;
    filtered_p[0] = clip3(p[0] - k0 * tc, p[0] + k0 * tc, (p[2] + 2 * p[1] + 2 * p[0] + 2 * q[0] + q[1] + 4) >> 3);
    filtered_p[1] = clip3(p[1] - k1 * tc, p[1] + k1 * tc, (p[2] + p[1] + p[0] + q[0] + 2) >> 2);
    filtered_p[2] = clip3(p[2] - k2 * tc, p[2] + k2 * tc, (2 * p[3] + 3 * p[2] + p[1] + p[0] + q[0] + 4) >> 3);
    filtered_q[0] = clip3(q[0] - k0 * tc, q[0] + k0 * tc, (p[1] + 2 * p[0] + 2 * q[0] + 2 * q[1] + q[2] + 4) >> 3);
    filtered_q[1] = clip3(q[1] - k1 * tc, q[1] + k1 * tc, (p[0] + q[0] + q[1] + q[2] + 2) >> 2);
    filtered_q[2] = clip3(q[2] - k2 * tc, q[2] + k2 * tc, (p[0] + q[0] + q[1] + 3 * q[2] + 2 * q[3] + 4) >> 3);
  endfunction

  function automatic void weak_filter_lane(int tc, logic side_p, logic side_q, input int p[8], input int q[8],
                                           inout int filtered_p[8], inout int filtered_q[8]);
    /*verilator no_inline_task*/
    int delta;
    int delta_p;
    int delta_q;
    delta = (9 * (q[0] - p[0]) - 3 * (q[1] - p[1]) + 8) >>> 4;
    if (abs_int(delta) >= 10 * tc) return;

    delta = clip3(-tc, tc, delta);
    filtered_p[0] = clip1(p[0] + delta);
    filtered_q[0] = clip1(q[0] - delta);
    if (side_p) begin
      delta_p = clip3(-(tc >> 1), tc >> 1, (((p[2] + p[0] + 1) >> 1) - p[1] + delta) >>> 1);
      filtered_p[1] = clip1(p[1] + delta_p);
    end
    if (side_q) begin
      delta_q = clip3(-(tc >> 1), tc >> 1, (((q[2] + q[0] + 1) >> 1) - q[1] - delta) >>> 1);
      filtered_q[1] = clip1(q[1] + delta_q);
    end
  endfunction

  // Decides the four lanes as one luma segment and filters them. Returns the filtered samples
  // before the side enables and lossless masks.
  function automatic void luma_edge(logic hevc, int bs, int qp, int beta_offset_div2, int tc_offset_div2,
                                    int length_p, int length_q, input sample_rows_t p, input sample_rows_t q,
                                    inout sample_rows_t filtered_p, inout sample_rows_t filtered_q);
    /*verilator no_inline_task*/
    int beta;
    int tc;
    int dp[4];
    int dq[4];
    int dp_long[4];
    int dq_long[4];
    int sp;
    int sq;
    int long_p;
    int long_q;
    logic large_p;
    logic large_q;
    logic use_long;
    logic use_strong;
    logic side_p;
    logic side_q;

    if (bs == 0) return;
    beta = beta_value(hevc, qp, beta_offset_div2);
    tc = tc_value(hevc, qp, bs, tc_offset_div2);

    foreach (dp[l]) begin
      dp[l] = abs_int(p[l][2] - 2 * p[l][1] + p[l][0]);
      dq[l] = abs_int(q[l][2] - 2 * q[l][1] + q[l][0]);
    end

    // Long filter
    large_p = !hevc && length_p > 3;
    large_q = !hevc && length_q > 3;
    if (large_p || large_q) begin
      long_p = large_p ? length_p : 3;
      long_q = large_q ? length_q : 3;
      foreach (dp[l]) begin
        dp_long[l] = large_p ? (dp[l] + abs_int(p[l][5] - 2 * p[l][4] + p[l][3]) + 1) >> 1 : dp[l];
        dq_long[l] = large_q ? (dq[l] + abs_int(q[l][5] - 2 * q[l][4] + q[l][3]) + 1) >> 1 : dq[l];
      end

      use_long = dp_long[0] + dq_long[0] + dp_long[3] + dq_long[3] < beta;
      for (int l = 0; l < 4; l += 3) begin
        sp = abs_int(p[l][3] - p[l][0]);
        if (long_p == 7) sp += abs_int(p[l][4] - p[l][5] - p[l][6] + p[l][7]);
        if (large_p) sp = (sp + abs_int(p[l][3] - p[l][long_p]) + 1) >> 1;
        sq = abs_int(q[l][3] - q[l][0]);
        if (long_q == 7) sq += abs_int(q[l][4] - q[l][5] - q[l][6] + q[l][7]);
        if (large_q) sq = (sq + abs_int(q[l][3] - q[l][long_q]) + 1) >> 1;
        use_long &= sp + sq < ((3 * beta) >> 5)
                    && 2 * (dp_long[l] + dq_long[l]) < (beta >> 4)
                    && abs_int(p[l][0] - q[l][0]) < ((5 * tc + 1) >> 1);
      end

      if (use_long) begin
        foreach (p[l]) long_filter_lane(long_p, long_q, tc, p[l], q[l], filtered_p[l], filtered_q[l]);
        return;
      end
    end

    // Normal decision
    if (dp[0] + dq[0] + dp[3] + dq[3] >= beta) return;

    use_strong = length_p > 2 && length_q > 2;
    for (int l = 0; l < 4; l += 3)
      use_strong &= 2 * (dp[l] + dq[l]) < (beta >> 2)
                && abs_int(p[l][3] - p[l][0]) + abs_int(q[l][0] - q[l][3]) < (beta >> 3)
                && abs_int(p[l][0] - q[l][0]) < ((5 * tc + 1) >> 1);

    if (use_strong) begin
      foreach (p[l]) strong_filter_lane(hevc, tc, p[l], q[l], filtered_p[l], filtered_q[l]);
      return;
    end

    side_p = length_p > 1 && length_q > 1 && dp[0] + dp[3] < ((beta + (beta >> 1)) >> 3);
    side_q = length_p > 1 && length_q > 1 && dq[0] + dq[3] < ((beta + (beta >> 1)) >> 3);
    foreach (p[l]) weak_filter_lane(tc, side_p, side_q, p[l], q[l], filtered_p[l], filtered_q[l]);
  endfunction

  // CHROMA DECISION AND FILTERS
  // Filters lanes first to last as one decision group, deciding on the first and last lane.
  function automatic void chroma_group(logic hevc, dbf_edge_params_t params, int first, int last,
                                       input sample_rows_t p, input sample_rows_t q,
                                       inout sample_rows_t filtered_p, inout sample_rows_t filtered_q);
    /*verilator no_inline_task*/
    int bs;
    int beta;
    int tc;
    int p2;
    int p3;
    int dp;
    int dq;
    int activity;
    int delta;
    logic one_side;
    logic use_strong;

    bs = int'(params.bs);
    if (bs == 0) return;
    if (params.max_length_q == 1 && bs != 2) return;
    beta = beta_value(hevc, int'(params.qp), int'(params.beta_offset_div2));
    tc = tc_value(hevc, int'(params.qp), bs, int'(params.tc_offset_div2));
    one_side = params.max_length_p == 1;

    use_strong = 1'b0;
    if (params.max_length_q == 3) begin
      use_strong = 1'b1;
      activity = 0;
      for (int l = first; l <= last; l += last - first) begin
        p2 = one_side ? p[l][1] : p[l][2];
        p3 = one_side ? p[l][1] : p[l][3];
        dp = abs_int(p2 - 2 * p[l][1] + p[l][0]);
        dq = abs_int(q[l][2] - 2 * q[l][1] + q[l][0]);
        activity += dp + dq;
        use_strong &= 2 * (dp + dq) < (beta >> 2)
                  && abs_int(p3 - p[l][0]) + abs_int(q[l][0] - q[l][3]) < (beta >> 3)
                  && abs_int(p[l][0] - q[l][0]) < ((5 * tc + 1) >> 1);
      end
      use_strong &= activity < beta;
    end

    for (int l = first; l <= last; l++) begin
      if (use_strong) begin
        p2 = one_side ? p[l][1] : p[l][2];
        p3 = one_side ? p[l][1] : p[l][3];
        filtered_p[l][0] = clip3(p[l][0] - tc, p[l][0] + tc,
                                 (p3 + p2 + p[l][1] + 2 * p[l][0] + q[l][0] + q[l][1] + q[l][2] + 4) >> 3);
        if (!one_side) begin
          filtered_p[l][1] = clip3(p[l][1] - tc, p[l][1] + tc,
                                   (2 * p3 + p2 + 2 * p[l][1] + p[l][0] + q[l][0] + q[l][1] + 4) >> 3);
          filtered_p[l][2] = clip3(p[l][2] - tc, p[l][2] + tc,
                                   (3 * p3 + 2 * p2 + p[l][1] + p[l][0] + q[l][0] + 4) >> 3);
        end
        filtered_q[l][0] = clip3(q[l][0] - tc, q[l][0] + tc,
                                 (p2 + p[l][1] + p[l][0] + 2 * q[l][0] + q[l][1] + q[l][2] + q[l][3] + 4) >> 3);
        filtered_q[l][1] = clip3(q[l][1] - tc, q[l][1] + tc,
                                 (p[l][1] + p[l][0] + q[l][0] + 2 * q[l][1] + q[l][2] + 2 * q[l][3] + 4) >> 3);
        filtered_q[l][2] = clip3(q[l][2] - tc, q[l][2] + tc,
                                 (p[l][0] + q[l][0] + q[l][1] + 2 * q[l][2] + 3 * q[l][3] + 4) >> 3);
      end else begin
        delta = clip3(-tc, tc, (4 * (q[l][0] - p[l][0]) + p[l][1] - q[l][1] + 4) >>> 3);
        filtered_p[l][0] = clip1(p[l][0] + delta);
        filtered_q[l][0] = clip1(q[l][0] - delta);
      end
    end
  endfunction

  // ONE EDGE SEGMENT
  function automatic void filter_segment(dbf_config_t configuration, dbf_segment_params_t params,
                                         input lanes_t lanes_p, input lanes_t lanes_q,
                                         output lanes_t result_p, output lanes_t result_q);
    /*verilator no_inline_task*/
    sample_rows_t p;
    sample_rows_t q;
    sample_rows_t filtered_p;
    sample_rows_t filtered_q;
    sample_rows_t grid4_p;
    sample_rows_t grid4_q;
    sample_rows_t grid4_filtered_p;
    sample_rows_t grid4_filtered_q;
    dbf_edge_params_t main_edge;
    dbf_grid4_params_t grid4;

    foreach (p[l, i]) begin
      p[l][i] = int'(lanes_p[l][i]);
      q[l][i] = int'(lanes_q[l][i]);
    end
    filtered_p = p;
    filtered_q = q;

    // 8-sample grid edge
    if (params.component == 0) begin
      main_edge = edge_of(params.half[0]);
      luma_edge(configuration.hevc, int'(main_edge.bs), int'(main_edge.qp), int'(main_edge.beta_offset_div2),
                int'(main_edge.tc_offset_div2), int'(main_edge.max_length_p), int'(main_edge.max_length_q),
                p, q, filtered_p, filtered_q);
    end else if (configuration.chroma420) begin
      chroma_group(configuration.hevc, edge_of(params.half[0]), 0, 1, p, q, filtered_p, filtered_q);
      chroma_group(configuration.hevc, edge_of(params.half[1]), 2, 3, p, q, filtered_p, filtered_q);
    end else begin
      chroma_group(configuration.hevc, edge_of(params.half[0]), 0, 3, p, q, filtered_p, filtered_q);
    end

    foreach (p[l]) begin
      main_edge = edge_of(params.half[l / 2]);
      if (!main_edge.enable_p || main_edge.lossless_p) filtered_p[l] = p[l];
      if (!main_edge.enable_q || main_edge.lossless_q) filtered_q[l] = q[l];
    end

    // 4-sample grid edge inside the P word, decided from the same input samples
    grid4 = params.half[0].grid4;
    if (params.component == 0 && !configuration.hevc && grid4.bs != 0) begin
      foreach (grid4_p[l, i]) begin
        grid4_p[l][i] = i < 4 ? p[l][4 + i] : 0;
        grid4_q[l][i] = i < 4 ? p[l][3 - i] : 0;
      end
      grid4_filtered_p = grid4_p;
      grid4_filtered_q = grid4_q;
      luma_edge(1'b0, int'(grid4.bs), int'(grid4.qp), int'(grid4.beta_offset_div2), int'(grid4.tc_offset_div2),
                1, 1, grid4_p, grid4_q, grid4_filtered_p, grid4_filtered_q);
      foreach (p[l]) begin
        grid4 = params.half[l / 2].grid4;
        filtered_p[l][4] = (!grid4.enable_p || grid4.lossless_p) ? p[l][4] : grid4_filtered_p[l][0];
        filtered_p[l][3] = (!grid4.enable_q || grid4.lossless_q) ? p[l][3] : grid4_filtered_q[l][0];
      end
    end

    foreach (p[l, i]) begin
      result_p[l][i] = 8'(filtered_p[l][i]);
      result_q[l][i] = 8'(filtered_q[l][i]);
    end
  endfunction

  // PICTURE
  function automatic void deblock_plane(dbf_config_t configuration, const ref record_array_t records,
                                        input int component, ref plane_t plane);
    /*verilator no_inline_task*/
    dbf_segment_request_t request;
    dbf_segment_params_t params;
    lanes_t lanes_p;
    lanes_t lanes_q;
    lanes_t result_p;
    lanes_t result_q;
    int width;
    int height;
    int last_edge;

    width = plane_width(configuration, component);
    height = plane_height(configuration, component);
    request = '0;
    request.component = 2'(component);

    // Vertical edges, left to right. The luma edge at the right picture boundary is visited only
    // for the 4-sample grid edge just before it.
    last_edge = (component == 0 && !configuration.hevc) ? width : width - 1;
    request.horizontal = 1'b0;
    for (int x = 8; x <= last_edge; x += 8) begin
      for (int y = 0; y < height; y += 4) begin
        request.x = 13'(x);
        request.y = 13'(y);
        params = segment_params(configuration, records, request);
        foreach (lanes_p[l, i]) begin
          lanes_p[l][i] = plane[(y + l) * width + x - 1 - i];
          lanes_q[l][i] = x + i < width ? plane[(y + l) * width + x + i] : 8'd0;
        end
        filter_segment(configuration, params, lanes_p, lanes_q, result_p, result_q);
        foreach (result_p[l, i]) begin
          plane[(y + l) * width + x - 1 - i] = result_p[l][i];
          if (x + i < width) plane[(y + l) * width + x + i] = result_q[l][i];
        end
      end
    end

    // Horizontal edges, top to bottom
    last_edge = (component == 0 && !configuration.hevc) ? height : height - 1;
    request.horizontal = 1'b1;
    for (int y = 8; y <= last_edge; y += 8) begin
      for (int x = 0; x < width; x += 4) begin
        request.x = 13'(x);
        request.y = 13'(y);
        params = segment_params(configuration, records, request);
        foreach (lanes_p[l, i]) begin
          lanes_p[l][i] = plane[(y - 1 - i) * width + x + l];
          lanes_q[l][i] = y + i < height ? plane[(y + i) * width + x + l] : 8'd0;
        end
        filter_segment(configuration, params, lanes_p, lanes_q, result_p, result_q);
        foreach (result_p[l, i]) begin
          plane[(y - 1 - i) * width + x + l] = result_p[l][i];
          if (y + i < height) plane[(y + i) * width + x + l] = result_q[l][i];
        end
      end
    end
  endfunction

  function automatic void deblock_picture(dbf_config_t configuration, const ref record_array_t records,
                                          ref plane_t luma, ref plane_t cb, ref plane_t cr);
    /*verilator no_inline_task*/
    deblock_plane(configuration, records, 0, luma);
    deblock_plane(configuration, records, 1, cb);
    deblock_plane(configuration, records, 2, cr);
  endfunction

  // RECORD BUILDER
  function automatic logic [1:0] class_of_size(int size);
    if (size <= 4) return 2'd0;
    if (size == 8) return 2'd1;
    if (size == 16) return 2'd2;
    return 2'd3;
  endfunction

  // Every 4x4 block inside a coding block gets the block's fields. Transform edges fall on the
  // coding block's edges and every tb_width (tb_height) inside it, prediction edges on its edges only.
  function automatic void records_from_blocks(dbf_config_t configuration, const ref block_array_t blocks,
                                              output record_array_t records);
    /*verilator no_inline_task*/
    dbf_mode_record_t record;
    dbf_block_t block;
    int blocks_wide;
    int tb_width;
    int tb_height;

    blocks_wide = int'(configuration.width) >> 2;
    records = new[blocks_wide * (int'(configuration.height) >> 2)];
    foreach (records[i]) records[i] = '0;

    foreach (blocks[b]) begin
      block = blocks[b];
      tb_width = block.tb_width == 0 ? int'(block.width) : int'(block.tb_width);
      tb_height = block.tb_height == 0 ? int'(block.height) : int'(block.tb_height);
      for (int y = int'(block.y); y < int'(block.y) + int'(block.height) && y < int'(configuration.height); y += 4) begin
        for (int x = int'(block.x); x < int'(block.x) + int'(block.width) && x < int'(configuration.width); x += 4) begin
          record = '0;
          record.mv_y = block.mv_y;
          record.mv_x = block.mv_x;
          record.ref_id = block.ref_id;
          record.tb_height_class = class_of_size(tb_height);
          record.tb_width_class = class_of_size(tb_width);
          record.pred_edge_top = y == int'(block.y);
          record.pred_edge_left = x == int'(block.x);
          record.tr_edge_top = (y - int'(block.y)) % tb_height == 0;
          record.tr_edge_left = (x - int'(block.x)) % tb_width == 0;
          record.tc_offset_div2 = block.tc_offset_div2;
          record.beta_offset_div2 = block.beta_offset_div2;
          record.qp_y = block.qp_y;
          record.lossless = block.lossless;
          record.coded = block.coded;
          record.transform_skip = block.transform_skip;
          record.bdpcm_chroma = block.bdpcm_chroma;
          record.bdpcm_luma = block.bdpcm_luma;
          record.pred_mode = block.pred_mode;
          records[(y >> 2) * blocks_wide + (x >> 2)] = record;
        end
      end
    end
    if (records.size() > 0) records[0].picture_start = 1'b1;
  endfunction

  // RANDOM PICTURES
  // A 32-bit xorshift generator, so that one seed gives the same picture in every simulator.
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_below(inout int unsigned state, input int limit);
    int unsigned divisor;
    divisor = limit;
    return int'(next_random(state) % divisor);
  endfunction

  function automatic int random_vector(inout int unsigned state);
    int choice;
    choice = random_below(state, 8);
    case (choice)
      0: return 0;
      1: return 7;
      2: return 8;
      3: return -8;
      4: return 15;
      5: return 16;
      6: return 2040;       // wraps to -8 in 11 bits
      default: return random_below(state, 64) - 32;
    endcase
  endfunction

  function automatic dbf_block_t random_leaf(dbf_config_t configuration, inout int unsigned state,
                                             input int x, input int y, input int width, input int height);
    /*verilator no_inline_task*/
    dbf_block_t block;
    int choice;
    int tb_limit;
    block = '0;
    block.x = 13'(x);
    block.y = 13'(y);
    block.width = 8'(width);
    block.height = 8'(height);

    choice = random_below(state, 20);
    if (choice < 6) block.pred_mode = PRED_INTRA;
    else if (choice < 13) block.pred_mode = PRED_INTER;
    else if (choice < 17) block.pred_mode = PRED_IBC;
    else block.pred_mode = PRED_PALETTE;

    block.mv_x = 11'(random_vector(state));
    block.mv_y = 11'(random_vector(state));
    block.ref_id = 4'(random_below(state, 3));
    block.qp_y = 6'(configuration.hevc ? 18 + random_below(state, 34) : 18 + random_below(state, 46));
    block.beta_offset_div2 = 5'(random_below(state, 13) - 6);
    block.tc_offset_div2 = 5'(random_below(state, 13) - 6);
    block.coded = 3'(random_below(state, 8));
    block.transform_skip = 3'(random_below(state, 8));
    if (block.pred_mode == PRED_INTRA) begin
      block.bdpcm_luma = random_below(state, 8) == 0;
      block.bdpcm_chroma = random_below(state, 8) == 0;
    end
    block.lossless = random_below(state, 24) == 0;

    // Transform blocks of at most 64, sometimes split once more
    tb_limit = 64;
    block.tb_width = 8'(min_int(width, tb_limit));
    block.tb_height = 8'(min_int(height, tb_limit));
    if (random_below(state, 6) == 0 && block.tb_width >= 8) block.tb_width = block.tb_width >> 1;
    if (random_below(state, 6) == 0 && block.tb_height >= 8) block.tb_height = block.tb_height >> 1;
    return block;
  endfunction

  // Splits every CTU into coding blocks by quad, binary and ternary splits (quad and binary, at
  // least 8, for HEVC). Blocks that cross the picture edge are always split.
  function automatic void random_blocks(dbf_config_t configuration, input int unsigned seed, output block_array_t blocks);
    /*verilator no_inline_task*/
    region_t pending[$];
    region_t region;
    dbf_block_t leaves[$];
    int unsigned state;
    int x;
    int y;
    int width;
    int height;
    int minimum;
    int choice;
    logic fits;

    state = seed == 0 ? 32'h2545_f491 : seed;
    minimum = configuration.hevc ? 8 : 4;
    for (int ctu_y = 0; ctu_y < int'(configuration.height); ctu_y += ctu_size(configuration))
      for (int ctu_x = 0; ctu_x < int'(configuration.width); ctu_x += ctu_size(configuration))
        pending.push_back('{13'(ctu_x), 13'(ctu_y), 8'(ctu_size(configuration)), 8'(ctu_size(configuration))});

    while (pending.size() > 0) begin
      region = pending.pop_front();
      x = int'(region.x);
      y = int'(region.y);
      width = int'(region.width);
      height = int'(region.height);
      if (x >= int'(configuration.width) || y >= int'(configuration.height)) continue;
      fits = x + width <= int'(configuration.width) && y + height <= int'(configuration.height);

      // Forced split at the picture edge
      if (!fits) begin
        if (x + width > int'(configuration.width) && y + height > int'(configuration.height)) begin
          pending.push_back('{13'(x), 13'(y), 8'(width / 2), 8'(height / 2)});
          pending.push_back('{13'(x + width / 2), 13'(y), 8'(width / 2), 8'(height / 2)});
          pending.push_back('{13'(x), 13'(y + height / 2), 8'(width / 2), 8'(height / 2)});
          pending.push_back('{13'(x + width / 2), 13'(y + height / 2), 8'(width / 2), 8'(height / 2)});
        end else if (x + width > int'(configuration.width)) begin
          pending.push_back('{13'(x), 13'(y), 8'(width / 2), 8'(height)});
          pending.push_back('{13'(x + width / 2), 13'(y), 8'(width / 2), 8'(height)});
        end else begin
          pending.push_back('{13'(x), 13'(y), 8'(width), 8'(height / 2)});
          pending.push_back('{13'(x), 13'(y + height / 2), 8'(width), 8'(height / 2)});
        end
        continue;
      end

      // Stop more often as blocks get small
      choice = random_below(state, 16);
      if ((width <= 2 * minimum && height <= 2 * minimum && choice < 10) || (width * height <= 256 && choice < 6)
          || choice < 2) begin
        leaves.push_back(random_leaf(configuration, state, x, y, width, height));
        continue;
      end

      choice = random_below(state, configuration.hevc ? 3 : 5);
      if (choice == 0 && width == height && width >= 2 * minimum) begin
        pending.push_back('{13'(x), 13'(y), 8'(width / 2), 8'(height / 2)});
        pending.push_back('{13'(x + width / 2), 13'(y), 8'(width / 2), 8'(height / 2)});
        pending.push_back('{13'(x), 13'(y + height / 2), 8'(width / 2), 8'(height / 2)});
        pending.push_back('{13'(x + width / 2), 13'(y + height / 2), 8'(width / 2), 8'(height / 2)});
      end else if (choice == 1 && width >= 2 * minimum) begin
        pending.push_back('{13'(x), 13'(y), 8'(width / 2), 8'(height)});
        pending.push_back('{13'(x + width / 2), 13'(y), 8'(width / 2), 8'(height)});
      end else if (choice == 2 && height >= 2 * minimum) begin
        pending.push_back('{13'(x), 13'(y), 8'(width), 8'(height / 2)});
        pending.push_back('{13'(x), 13'(y + height / 2), 8'(width), 8'(height / 2)});
      end else if (choice == 3 && width >= 4 * minimum) begin
        pending.push_back('{13'(x), 13'(y), 8'(width / 4), 8'(height)});
        pending.push_back('{13'(x + width / 4), 13'(y), 8'(width / 2), 8'(height)});
        pending.push_back('{13'(x + 3 * width / 4), 13'(y), 8'(width / 4), 8'(height)});
      end else if (choice == 4 && height >= 4 * minimum) begin
        pending.push_back('{13'(x), 13'(y), 8'(width), 8'(height / 4)});
        pending.push_back('{13'(x), 13'(y + height / 4), 8'(width), 8'(height / 2)});
        pending.push_back('{13'(x), 13'(y + 3 * height / 4), 8'(width), 8'(height / 4)});
      end else begin
        leaves.push_back(random_leaf(configuration, state, x, y, width, height));
      end
    end

    blocks = new[leaves.size()];
    foreach (leaves[i]) blocks[i] = leaves[i];
  endfunction

  // Each coding block gets a level, a gentle slope and some noise, so that every filter gets chosen.
  function automatic void random_planes(dbf_config_t configuration, const ref block_array_t blocks,
                                        input int unsigned seed, output plane_t luma, output plane_t cb,
                                        output plane_t cr);
    /*verilator no_inline_task*/
    int unsigned state;
    int shift;
    int width;
    int level;
    int slope_x;
    int slope_y;
    int noise;
    int sample;

    state = seed == 0 ? 32'h6d2b_79f5 : seed ^ 32'h6d2b_79f5;
    for (int component = 0; component < 3; component++) begin
      plane_t plane;
      shift = chroma_shift(configuration, component);
      width = plane_width(configuration, component);
      plane = new[width * plane_height(configuration, component)];
      foreach (blocks[b]) begin
        level = random_below(state, 8) == 0 ? random_below(state, 256) : 112 + random_below(state, 32);
        slope_x = random_below(state, 3) == 0 ? random_below(state, 5) - 2 : 0;
        slope_y = random_below(state, 3) == 0 ? random_below(state, 5) - 2 : 0;
        noise = random_below(state, 4) == 0 ? random_below(state, 24) : random_below(state, 2);
        for (int y = int'(blocks[b].y) >> shift; y < (int'(blocks[b].y) + int'(blocks[b].height)) >> shift; y++) begin
          for (int x = int'(blocks[b].x) >> shift; x < (int'(blocks[b].x) + int'(blocks[b].width)) >> shift; x++) begin
            sample = level + (slope_x * (x - (int'(blocks[b].x) >> shift))) / 4
                     + (slope_y * (y - (int'(blocks[b].y) >> shift))) / 4 + random_below(state, noise + 1);
            plane[y * width + x] = 8'(clip1(sample));
          end
        end
      end
      if (component == 0) luma = plane;
      else if (component == 1) cb = plane;
      else cr = plane;
    end
  endfunction

endpackage
