// Reference arithmetic of the testbench, checked against the model's golden file
package enc_ref_pkg;

  localparam int N = 4096;
  localparam int LANES = 6;
  localparam int unsigned T = 65537;
  localparam int unsigned NINV_T = 65521;
  localparam longint unsigned R = 64'd262144;
  localparam int E0_WORDS = 4096;
  localparam int U_WORDS = 128;
  localparam int E1_WORDS = 4096;
  localparam int CT_WORDS = E0_WORDS + U_WORDS + E1_WORDS;
  localparam int CT_BEATS = 2 * N;
  localparam int VECTOR_BEATS = N / 2;

  localparam longint unsigned GAMMA = 64'h9E3779B97F4A7C15;
  localparam int unsigned TAG_ENTROPY = 'h001;
  localparam int unsigned TAG_SLOTS = 'h100;
  localparam int unsigned TAG_KEYS = 'h200;
  localparam int unsigned TAG_LIFT = 'h300;

  localparam int unsigned DEFAULT_PRIMES [LANES] = '{40961, 65537, 114689, 147457, 163841, 188417};
  localparam int unsigned SPEC_MINV [LANES] = '{40959, 65535, 114687, 147455, 163839, 188415};
  localparam int unsigned SPEC_LIFT [LANES] = '{0, 62589, 0, 0, 0, 0};

  localparam longint unsigned GAUSS_T [19] = '{
    64'h0ff52b40a5917f1d, 64'h2e5a25d4bf0e400e, 64'h489ae26955b04bd6, 64'h5d2bc20f621bf185,
    64'h6bc8694c3cc80ff4, 64'h7532d89ac6ba7dce, 64'h7ab396cb74436798, 64'h7d9e4e916643eb07,
    64'h7f05495819eb2051, 64'h7fa1ce9c0039a957, 64'h7fdfb3f212e8c4e8, 64'h7ff5e6f9d2314fcc,
    64'h7ffd1f97bc4406a2, 64'h7fff40fa0088d11d, 64'h7fffd2e835e1c57d, 64'h7ffff6524386ff1e,
    64'h7ffffe1db4769da5, 64'h7fffffac0a1dcb08, 64'h7ffffff428673853
  };

  typedef int unsigned coeffs_t [N];
  typedef int signed noise_t [N];

  // Test input generator

  function automatic longint unsigned mix64(longint unsigned z);
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic longint unsigned rand_word(longint unsigned seed, int unsigned tag, longint unsigned n);
    longint unsigned base;
    base = mix64(seed * GAMMA + 64'(tag));
    return mix64(base + (n + 1) * GAMMA);
  endfunction

  function automatic int unsigned random_lift(longint unsigned seed, int lane, int unsigned q);
    longint unsigned plain;
    plain = 1 + rand_word(seed, TAG_LIFT + lane, 0) % 64'(q - 1);
    return int'(plain * R % 64'(q));
  endfunction

  // Modular arithmetic

  function automatic int unsigned pow_mod(longint unsigned base, longint unsigned exponent, int unsigned q);
    longint unsigned result;
    result = 1;
    base = base % 64'(q);
    while (exponent != 0) begin
      if (exponent[0])
        result = result * base % 64'(q);
      base = base * base % 64'(q);
      exponent = exponent >> 1;
    end
    return int'(result);
  endfunction

  function automatic int unsigned find_psi(int unsigned q);
    /*verilator no_inline_task*/
    /*verilator unroll_disable*/
    for (int unsigned x = 2; x < q; x++)
      if (pow_mod(x, N, q) == q - 1)
        return x;
    return 0;
  endfunction

  function automatic int unsigned brv12(int unsigned j);
    int unsigned r;
    r = 0;
    for (int b = 0; b < 12; b++)
      r = (r << 1) | ((j >> b) & 1);
    return r;
  endfunction

  function automatic int unsigned lane_minv(int unsigned q);
    longint unsigned x;
    x = 64'(q);
    repeat (6)
      x = x * (2 - 64'(q) * x);
    return int'((R - (x & (R - 1))) & (R - 1));
  endfunction

  function automatic int unsigned r_inverse(int unsigned q);
    return pow_mod(R % 64'(q), 64'(q - 2), q);
  endfunction

  function automatic int unsigned mont(int unsigned a, int unsigned b, int unsigned q, int unsigned rinv);
    longint unsigned p;
    p = 64'(a) * 64'(b) % 64'(q);
    return int'(p * 64'(rinv) % 64'(q));
  endfunction

  // floor(q/t) * R mod q_i with q the product of the six primes
  function automatic int unsigned natural_lift(int unsigned primes [LANES], int lane);
    /*verilator no_inline_task*/
    logic [127:0] product;
    logic [127:0] delta;
    product = 1;
    for (int i = 0; i < LANES; i++)
      product = product * 128'(primes[i]);
    delta = product / 128'(T);
    return int'(128'(delta % 128'(primes[lane])) * 128'(R) % 128'(primes[lane]));
  endfunction

  // Table images, values in Montgomery form

  function automatic void residue_twiddles(input int unsigned q, output coeffs_t table_values);
    /*verilator no_inline_task*/
    coeffs_t powers;
    int unsigned psi;
    psi = find_psi(q);
    powers[0] = 1;
    /*verilator unroll_disable*/
    for (int i = 1; i < N; i++)
      powers[i] = int'(64'(powers[i - 1]) * 64'(psi) % 64'(q));
    /*verilator unroll_disable*/
    for (int k = 0; k < N; k++)
      table_values[k] = int'(64'(powers[brv12(k)]) * R % 64'(q));
  endfunction

  function automatic void plaintext_twiddles(output coeffs_t table_values);
    /*verilator no_inline_task*/
    coeffs_t powers;
    int unsigned psi_inverse;
    psi_inverse = pow_mod(find_psi(T), 2 * N - 1, T);
    powers[0] = 1;
    /*verilator unroll_disable*/
    for (int i = 1; i < N; i++)
      powers[i] = int'(64'(powers[i - 1]) * 64'(psi_inverse) % 64'(T));
    /*verilator unroll_disable*/
    for (int k = 0; k < N; k++)
      table_values[k] = int'(64'(powers[brv12(k)]) * R % 64'(T));
  endfunction

  // Samplers

  function automatic int gauss_sample(longint unsigned word);
    longint unsigned r;
    int magnitude;
    r = word & 64'h7FFF_FFFF_FFFF_FFFF;
    magnitude = 0;
    for (int i = 0; i < 19; i++)
      if (r >= GAUSS_T[i])
        magnitude++;
    return word[63] ? -magnitude : magnitude;
  endfunction

  function automatic int ternary_sample(longint unsigned word, int i);
    case (word[2 * i +: 2])
      2'b10: return 1;
      2'b11: return -1;
      default: return 0;
    endcase
  endfunction

  function automatic int unsigned residue(int value, int unsigned q);
    return value < 0 ? q - int'(-value) : int'(value);
  endfunction

  // Transforms

  function automatic void ntt(inout coeffs_t x, input coeffs_t table_values, input int unsigned q);
    /*verilator no_inline_task*/
    int unsigned rinv;
    int h;
    rinv = r_inverse(q);
    h = N / 2;
    /*verilator unroll_disable*/
    for (int m = 1; m < N; m = m * 2) begin
      /*verilator unroll_disable*/
      for (int g = 0; g < m; g++) begin
        int unsigned w;
        w = table_values[m + g];
        /*verilator unroll_disable*/
        for (int j = 2 * g * h; j < 2 * g * h + h; j++) begin
          int unsigned a;
          int unsigned p;
          a = x[j];
          p = mont(x[j + h], w, q, rinv);
          x[j] = (a + p) % q;
          x[j + h] = (a + q - p) % q;
        end
      end
      h = h / 2;
    end
  endfunction

  function automatic void intt(inout coeffs_t x, input coeffs_t table_values, input int unsigned q);
    /*verilator no_inline_task*/
    int unsigned rinv;
    int h;
    rinv = r_inverse(q);
    h = 1;
    /*verilator unroll_disable*/
    for (int m = N / 2; m >= 1; m = m / 2) begin
      /*verilator unroll_disable*/
      for (int g = 0; g < m; g++) begin
        int unsigned w;
        w = table_values[m + g];
        /*verilator unroll_disable*/
        for (int j = 2 * g * h; j < 2 * g * h + h; j++) begin
          int unsigned a;
          int unsigned b;
          a = x[j];
          b = x[j + h];
          x[j] = (a + b) % q;
          x[j + h] = mont((a + q - b) % q, w, q, rinv);
        end
      end
      h = h * 2;
    end
  endfunction

  function automatic logic [127:0] beat_word(logic [17:0] residues [LANES], bit poly, int index, int count);
    logic [127:0] word;
    word = '0;
    for (int i = 0; i < LANES; i++)
      word[18 * i +: 18] = residues[i];
    word[108] = poly;
    word[120:109] = 12'(index);
    word[127:121] = 7'(count);
    return word;
  endfunction

endpackage
