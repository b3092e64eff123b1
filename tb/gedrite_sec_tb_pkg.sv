package gedrite_sec_tb_pkg;

  // arithmetic
  function automatic longint rnd(longint y, int s);
    return (y + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sat(longint y, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (y > high)
      return high;
    if (y < low)
      return low;
    return y;
  endfunction

  function automatic longint field(logic [255:0] record, int low, int width);
    logic [63:0] bits;
    bits = 64'(record >> low);
    bits = bits & ((64'd1 << width) - 64'd1);
    if (bits[width - 1])
      return longint'(bits) - (longint'(1) <<< width);
    return longint'(bits);
  endfunction

  function automatic longint unsigned_field(logic [255:0] record, int low, int width);
    logic [63:0] bits;
    bits = 64'(record >> low);
    return longint'(bits & ((64'd1 << width) - 64'd1));
  endfunction

  // predictor, one axis
  function automatic longint predict(longint position, longint vc, longint ah, logic [31:0] sample_time,
                                     logic [31:0] timebase, logic [15:0] lead, logic [31:0] stage_ref);
    logic [31:0] elapsed;
    longint tau;
    longint t1;
    longint pos;
    elapsed = timebase + 32'(lead) - sample_time;
    tau = longint'(signed'(elapsed));
    if (tau < 0)
      tau = 0;
    if (tau > 2047)
      tau = 2047;
    t1 = sat(vc + rnd(tau * ah, 12), 24);
    pos = sat(position + rnd(tau * t1, 16), 32);
    return sat(longint'(signed'(stage_ref)) - pos, 24);
  endfunction

  // corrector lane, grid record words 0 to 3 in bits 63:0 to 255:192
  function automatic longint uv_product(logic [15:0] u, logic [15:0] v);
    return sat(rnd(longint'(signed'(u)) * longint'(signed'(v)), 15), 16);
  endfunction

  function automatic longint poly(logic [255:0] record, int first, logic [15:0] u, logic [15:0] v,
                                  int shift);
    longint uv;
    uv = uv_product(u, v);
    return rnd(field(record, first, 16) * longint'(signed'(u))
               + field(record, first + 16, 16) * longint'(signed'(v))
               + field(record, first + 32, 16) * uv, shift);
  endfunction

  function automatic longint main_x(logic [255:0] record, logic [15:0] u, logic [15:0] v, longint corr);
    return sat(field(record, 0, 24) + poly(record, 64, u, v, 15) + corr, 24);
  endfunction

  function automatic longint main_y(logic [255:0] record, logic [15:0] u, logic [15:0] v, longint corr);
    return sat(field(record, 24, 24) + poly(record, 112, u, v, 15) + corr, 24);
  endfunction

  function automatic longint shape_x(logic [255:0] record, logic [15:0] u, logic [15:0] v);
    return sat(poly(record, 160, u, v, 12), 20);
  endfunction

  function automatic longint shape_y(logic [255:0] record, logic [15:0] u, logic [15:0] v);
    return sat(poly(record, 208, u, v, 12), 20);
  endfunction

  // settle
  function automatic longint settle(longint prev_x, longint prev_y, longint now_x, longint now_y,
                                    logic [255:0] record, longint base, longint minimum, longint maximum);
    longint jump_x;
    longint jump_y;
    longint jump;
    longint jq;
    longint sq;
    longint q;
    longint delay;
    jump_x = now_x - prev_x;
    jump_y = now_y - prev_y;
    if (jump_x < 0)
      jump_x = -jump_x;
    if (jump_y < 0)
      jump_y = -jump_y;
    jump = (jump_x > jump_y) ? jump_x : jump_y;
    jq = jump >>> 8;
    if (jq > 65535)
      jq = 65535;
    sq = (jq * jq) >>> 16;
    q = unsigned_field(record, 48, 8) * jq + unsigned_field(record, 56, 8) * sq;
    delay = base + (q >>> 10);
    if (delay < minimum)
      delay = minimum;
    if (delay > maximum)
      delay = maximum;
    return delay;
  endfunction

  // deflection word
  function automatic longint word_main_x(logic [109:0] word);
    return longint'(signed'(word[109:86]));
  endfunction

  function automatic longint word_main_y(logic [109:0] word);
    return longint'(signed'(word[85:62]));
  endfunction

endpackage
