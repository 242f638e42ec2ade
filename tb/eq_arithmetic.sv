package eq_arithmetic;

  typedef longint vector_t[8];
  typedef longint antenna_vector_t[64];
  typedef logic [127:0] slice_t[64];

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  // rounds to nearest with ties away from zero, then saturates
  function automatic longint rq(longint value, int shift);
    longint magnitude;
    if (shift > 0) begin
      if (shift >= 62)
        return 0;
      magnitude = value < 0 ? -value : value;
      magnitude = (magnitude + (64'sd1 <<< (shift - 1))) >>> shift;
      return sat16(value < 0 ? -magnitude : magnitude);
    end
    if (shift == 0)
      return sat16(value);
    if (value == 0)
      return 0;
    if (-shift >= 24)
      return value < 0 ? -32768 : 32767;
    return sat16(value <<< -shift);
  endfunction

  function automatic void normalize(longint value, output longint mantissa, output longint exponent);
    int n;
    if (value == 0) begin
      mantissa = 0;
      exponent = 0;
      return;
    end
    n = 0;
    while ((value >>> (n + 1)) != 0)
      n++;
    if (n >= 15)
      mantissa = value >>> (n - 15);
    else
      mantissa = value <<< (15 - n);
    exponent = n;
  endfunction

  function automatic longint seed(int index);
    longint divisor;
    divisor = 32768 + 512 * index + 256;
    return ((64'sd1 <<< 31) + divisor) / (2 * divisor);
  endfunction

  function automatic void reciprocal(longint value, output longint mantissa, output longint exponent);
    longint d;
    longint n;
    longint s;
    longint t;
    longint r;
    if (value == 0) begin
      mantissa = 0;
      exponent = 0;
      return;
    end
    normalize(value, d, n);
    s = seed(int'((d >>> 9) & 63));
    t = (d * s) >>> 15;
    r = (s * (65536 - t)) >>> 15;
    if (r > 32768)
      r = 32768;
    mantissa = r;
    exponent = n;
  endfunction

  function automatic void ratio(longint numerator, longint denominator, int k,
                                output longint mantissa, output longint exponent);
    longint a;
    longint na;
    longint r;
    longint nd;
    if (numerator == 0 || denominator == 0) begin
      mantissa = 0;
      exponent = 0;
      return;
    end
    normalize(numerator, a, na);
    reciprocal(denominator, r, nd);
    mantissa = (a * r) >>> 15;
    exponent = na - nd + k;
  endfunction

  function automatic longint scale(longint mantissa, longint exponent, longint component);
    return rq(mantissa * component, int'(15 - exponent));
  endfunction

  // channel entry of one row: layer l, I in the low byte
  function automatic longint entry_i(logic [127:0] row, int layer);
    return longint'($signed(row[16 * layer +: 8]));
  endfunction

  function automatic longint entry_q(logic [127:0] row, int layer);
    return longint'($signed(row[16 * layer + 8 +: 8]));
  endfunction

  function automatic longint part_i(logic [31:0] word);
    return longint'($signed(word[15:0]));
  endfunction

  function automatic longint part_q(logic [31:0] word);
    return longint'($signed(word[31:16]));
  endfunction

  function automatic logic [31:0] word(longint i, longint q);
    logic [15:0] low;
    logic [15:0] high;
    low = 16'(i);
    high = 16'(q);
    return {high, low};
  endfunction

  // one resource element, rows indexed by antenna (8 * cluster + row)
  function automatic void equalize(input slice_t rows, input logic [31:0] samples[64],
                                   input int sigma2, input int mf_shift,
                                   output logic [31:0] estimate[8]);
    vector_t xi, xq, ri, rsq, di, dq, qi, qq;
    antenna_vector_t ui, uq;
    longint sum_i, sum_q, rho, rho_next, power, energy, gamma;
    longint am, ae, bm, be;
    longint hi, hq;

    // matched filter
    for (int l = 0; l < 8; l++) begin
      sum_i = 0;
      sum_q = 0;
      for (int a = 0; a < 64; a++) begin
        hi = entry_i(rows[a], l);
        hq = entry_q(rows[a], l);
        sum_i += hi * part_i(samples[a]) + hq * part_q(samples[a]);
        sum_q += hi * part_q(samples[a]) - hq * part_i(samples[a]);
      end
      xi[l] = 0;
      xq[l] = 0;
      ri[l] = rq(sum_i, mf_shift);
      rsq[l] = rq(sum_q, mf_shift);
      di[l] = ri[l];
      dq[l] = rsq[l];
    end
    rho = 0;
    for (int l = 0; l < 8; l++)
      rho += ri[l] * ri[l] + rsq[l] * rsq[l];
    power = rho;

    for (int iteration = 1; iteration <= 3; iteration++) begin

      // P1
      energy = 0;
      for (int a = 0; a < 64; a++) begin
        sum_i = 0;
        sum_q = 0;
        for (int l = 0; l < 8; l++) begin
          hi = entry_i(rows[a], l);
          hq = entry_q(rows[a], l);
          sum_i += hi * di[l] - hq * dq[l];
          sum_q += hi * dq[l] + hq * di[l];
        end
        ui[a] = rq(sum_i, 7);
        uq[a] = rq(sum_q, 7);
        energy += ui[a] * ui[a] + uq[a] * uq[a];
      end
      gamma = (energy <<< 8) + longint'(sigma2) * power;
      ratio(rho, gamma, 8, am, ae);
      for (int l = 0; l < 8; l++) begin
        xi[l] = sat16(xi[l] + scale(am, ae, di[l]));
        xq[l] = sat16(xq[l] + scale(am, ae, dq[l]));
      end
      if (iteration == 3)
        break;

      // P2
      for (int l = 0; l < 8; l++) begin
        sum_i = 0;
        sum_q = 0;
        for (int a = 0; a < 64; a++) begin
          hi = entry_i(rows[a], l);
          hq = entry_q(rows[a], l);
          sum_i += hi * ui[a] + hq * uq[a];
          sum_q += hi * uq[a] - hq * ui[a];
        end
        qi[l] = rq((sum_i <<< 1) + longint'(sigma2) * di[l], 8);
        qq[l] = rq((sum_q <<< 1) + longint'(sigma2) * dq[l], 8);
        ri[l] = sat16(ri[l] - scale(am, ae, qi[l]));
        rsq[l] = sat16(rsq[l] - scale(am, ae, qq[l]));
      end
      rho_next = 0;
      for (int l = 0; l < 8; l++)
        rho_next += ri[l] * ri[l] + rsq[l] * rsq[l];
      ratio(rho_next, rho, 0, bm, be);
      power = 0;
      for (int l = 0; l < 8; l++) begin
        di[l] = sat16(ri[l] + scale(bm, be, di[l]));
        dq[l] = sat16(rsq[l] + scale(bm, be, dq[l]));
        power += di[l] * di[l] + dq[l] * dq[l];
      end
      rho = rho_next;
    end

    for (int l = 0; l < 8; l++)
      estimate[l] = word(xi[l], xq[l]);
  endfunction

endpackage
