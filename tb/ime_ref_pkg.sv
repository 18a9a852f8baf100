// Engine reference model
package ime_ref_pkg;

  import ime_pkg::*;

  // Loops carry unroll_disable and the larger functions no_inline_task.
  // Without them the loops are unrolled and inlined into every caller, and
  // the bench's C++ takes more than half an hour to compile.

  typedef logic [127:0]       block_t;
  typedef logic [10:0][127:0] schedule_t;
  typedef logic [511:0]       line_t;
  typedef logic [63:0]        digit_t;
  typedef logic [8:1][63:0]   powers_t;

  // Configuration lock (ECO after release 1.3): register LOCK, numbered here
  // from the specification rather than taken from the design's package
  localparam logic [11:0] LOCK_REGISTER = 12'h144;

  // Error interrupt clear (ECO of release 1.6), numbered from the
  // specification as the lock is
  localparam logic [11:0] IRQ_CLEAR_REGISTER = 12'h145;

  // FIPS-197 appendix C.1
  localparam block_t FIPS_KEY    = 128'h000102030405060708090a0b0c0d0e0f;
  localparam block_t FIPS_PLAIN  = 128'h00112233445566778899aabbccddeeff;
  localparam block_t FIPS_CIPHER = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;

  // GF(2^8) arithmetic
  function automatic logic [7:0] xtime(logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] gf8_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ a;
      a = xtime(a);
    end
    return product;
  endfunction

  // S-box from the field inverse (a^254) and the affine map
  function automatic logic [255:0][7:0] build_sbox();
    logic [255:0][7:0] table_out;
    for (int x = 0; x < 256; x++) begin
      logic [7:0] inverse;
      logic [7:0] square;
      logic [7:0] value;
      inverse = 8'h01;
      square  = 8'(x);
      for (int k = 1; k < 8; k++) begin
        square  = gf8_mul(square, square);
        inverse = gf8_mul(inverse, square);
      end
      value = inverse;
      for (int k = 1; k < 5; k++)
        value = value ^ ((inverse << k) | (inverse >> (8 - k)));
      table_out[x] = value ^ 8'h63;
    end
    return table_out;
  endfunction

  localparam logic [255:0][7:0] SBOX = build_sbox();

  function automatic logic [7:0] block_byte(block_t b, int k);
    /*verilator no_inline_task*/
    return b[127-8*k -: 8];
  endfunction

  // AES-128 round functions, state byte r + 4c at bits 127-8(r+4c)
  function automatic block_t sub_shift(block_t s);
    /*verilator no_inline_task*/
    block_t result;
    /*verilator unroll_disable*/
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 4; r++)
        result[127-8*(r+4*c) -: 8] = SBOX[block_byte(s, r + 4*((c + r) % 4))];
    return result;
  endfunction

  function automatic block_t mix_columns(block_t s);
    /*verilator no_inline_task*/
    block_t result;
    /*verilator unroll_disable*/
    for (int c = 0; c < 4; c++) begin
      logic [7:0] a0, a1, a2, a3;
      a0 = block_byte(s, 4*c);
      a1 = block_byte(s, 4*c + 1);
      a2 = block_byte(s, 4*c + 2);
      a3 = block_byte(s, 4*c + 3);
      result[127-32*c -: 8]  = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
      result[119-32*c -: 8]  = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
      result[111-32*c -: 8]  = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
      result[103-32*c -: 8]  = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
    end
    return result;
  endfunction

  function automatic schedule_t expand_key(block_t key);
    /*verilator no_inline_task*/
    logic [31:0] w [44];
    logic [7:0]  rcon;
    schedule_t   schedule;
    rcon = 8'h01;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++)
      w[i] = key[127-32*i -: 32];
    /*verilator unroll_disable*/
    for (int i = 4; i < 44; i++) begin
      logic [31:0] t;
      t = w[i-1];
      if (i % 4 == 0) begin
        t = {t[23:0], t[31:24]};
        t = {SBOX[t[31:24]], SBOX[t[23:16]], SBOX[t[15:8]], SBOX[t[7:0]]};
        t = t ^ {rcon, 24'h0};
        rcon = xtime(rcon);
      end
      w[i] = w[i-4] ^ t;
    end
    /*verilator unroll_disable*/
    for (int r = 0; r < 11; r++)
      schedule[r] = {w[4*r], w[4*r+1], w[4*r+2], w[4*r+3]};
    return schedule;
  endfunction

  function automatic block_t aes_encrypt(schedule_t schedule, block_t plain);
    /*verilator no_inline_task*/
    block_t s;
    s = plain ^ schedule[0];
    /*verilator unroll_disable*/
    for (int r = 1; r < 10; r++)
      s = mix_columns(sub_shift(s)) ^ schedule[r];
    return sub_shift(s) ^ schedule[10];
  endfunction

  // GF(2^64), x^64 + x^4 + x^3 + x + 1
  function automatic digit_t gf_mul(digit_t a, digit_t b);
    /*verilator no_inline_task*/
    digit_t product;
    product = 64'h0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i++) begin
      if (b[i])
        product = product ^ a;
      a = {a[62:0], 1'b0} ^ (a[63] ? 64'h1b : 64'h0);
    end
    return product;
  endfunction

  function automatic digit_t gf_inverse(digit_t a);
    /*verilator no_inline_task*/
    digit_t result;
    digit_t square;
    result = 64'h1;
    square = a;
    // a^(2^64 - 2): every exponent bit but bit 0 is set
    /*verilator unroll_disable*/
    for (int i = 1; i < 64; i++) begin
      square = gf_mul(square, square);
      result = gf_mul(result, square);
    end
    return result;
  endfunction

  function automatic powers_t hash_powers(digit_t h);
    /*verilator no_inline_task*/
    powers_t powers;
    powers[1] = h;
    /*verilator unroll_disable*/
    for (int m = 2; m <= 8; m++)
      powers[m] = gf_mul(powers[m-1], h);
    return powers;
  endfunction

  function automatic digit_t line_digit(line_t line, int i);
    /*verilator no_inline_task*/
    return line[64*i +: 64];
  endfunction

  function automatic digit_t line_hash(line_t line, powers_t powers);
    /*verilator no_inline_task*/
    digit_t sum;
    sum = 64'h0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      sum = sum ^ gf_mul(line_digit(line, i), powers[8-i]);
    return sum;
  endfunction

  function automatic digit_t lane_partial(line_t line, powers_t powers, int lane);
    /*verilator no_inline_task*/
    return gf_mul(line_digit(line, 2*lane), powers[8-2*lane])
         ^ gf_mul(line_digit(line, 2*lane+1), powers[7-2*lane]);
  endfunction

  // AES input blocks
  function automatic block_t counter_block(digit_t data_seed, logic [45:0] addr, int j);
    /*verilator no_inline_task*/
    return {data_seed, BLK_COUNTER, addr, 16'(j)};
  endfunction

  function automatic block_t data_mac_block(digit_t mac_seed, logic [45:0] addr);
    /*verilator no_inline_task*/
    return {mac_seed, BLK_DATA_MAC, addr, 16'h0};
  endfunction

  function automatic block_t meta_mac_block(digit_t hash, int level, logic [38:0] index);
    /*verilator no_inline_task*/
    return {hash, BLK_META_MAC, 3'(level), index, 20'h0};
  endfunction

  // Small deterministic generator, independent of the simulator's own
  function automatic logic [63:0] mix64(logic [63:0] x);
    /*verilator no_inline_task*/
    x = x ^ (x >> 30);
    x = x * 64'hbf58476d1ce4e5b9;
    x = x ^ (x >> 27);
    x = x * 64'h94d049bb133111eb;
    return x ^ (x >> 31);
  endfunction

  function automatic line_t mix_line(logic [63:0] x);
    /*verilator no_inline_task*/
    line_t line;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      line[64*i +: 64] = mix64(x + 64'(i) * 64'h9e3779b97f4a7c15);
    return line;
  endfunction

  class ime_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = mix64(seed ^ 64'h5851f42d4c957f2d);
    endfunction

    function logic [63:0] next();
      state = state + 64'h9e3779b97f4a7c15;
      return mix64(state);
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function line_t next_line();
      return mix_line(next());
    endfunction
  endclass

  // Keys of one domain
  class ime_domain_keys;
    block_t    data_key;
    block_t    mac_key;
    schedule_t data_schedule;
    schedule_t mac_schedule;
    digit_t    hash_key;
    powers_t   powers;

    function new(logic [63:0] seed);
      data_key      = {mix64(seed ^ 64'h11), mix64(seed ^ 64'h12)};
      mac_key       = {mix64(seed ^ 64'h21), mix64(seed ^ 64'h22)};
      data_schedule = expand_key(data_key);
      mac_schedule  = expand_key(mac_key);
      hash_key      = mix64(seed ^ 64'h31) | 64'h1;
      powers        = hash_powers(hash_key);
    endfunction

    function block_t round_key(int key_type, int round);
      return key_type == 0 ? data_schedule[round] : mac_schedule[round];
    endfunction

    // A ROUND_KEY write. A lane derives round key 1 from round key 0 and never
    // reads the stored round-1 word, so a write of round 1 changes nothing.
    function void write_round_key(int key_type, int round, block_t value);
      schedule_t schedule;
      schedule_t derived;
      schedule = key_type == 0 ? data_schedule : mac_schedule;
      if (round != 1)
        schedule[round] = value;
      if (round == 0) begin
        derived = expand_key(value);
        schedule[1] = derived[1];
      end
      if (key_type == 0)
        data_schedule = schedule;
      else
        mac_schedule = schedule;
    endfunction
  endclass

  // Integrity tree image
  class ime_tree;
    int          levels;
    logic [45:0] level_base [5];
    int          pages;
    digit_t      data_seed [];
    digit_t      mac_seed [];
    line_t       good [logic [45:0]];
    line_t       root;
    int          node_count [5];
    ime_domain_keys meta_keys;

    function new(ime_domain_keys keys, int tree_levels, logic [45:0] bases [5], int page_count);
      meta_keys  = keys;
      levels     = tree_levels;
      level_base = bases;
      pages      = page_count;
      data_seed  = new[pages];
      mac_seed   = new[pages];
    endfunction

    function void seed_pages(logic [63:0] epoch);
      /*verilator unroll_disable*/
      for (int p = 0; p < pages; p++)
        renew_page(p, epoch);
    endfunction

    function void renew_page(int p, logic [63:0] epoch);
      data_seed[p] = mix64({epoch[31:0], 32'(p)} ^ 64'hd5a1);
      mac_seed[p]  = mix64({epoch[31:0], 32'(p)} ^ 64'h3c96);
    endfunction

    function logic [45:0] node_addr(int level, logic [38:0] index);
      return level_base[level] + 46'(index);
    endfunction

    function digit_t meta_tag(line_t line, int level, logic [38:0] index);
      block_t pad;
      pad = aes_encrypt(meta_keys.mac_schedule,
                        meta_mac_block(line_hash(line, meta_keys.powers), level, index));
      return pad[63:0];
    endfunction

    // Children past the last node get tags that no line matches
    function digit_t filler_tag(int level, int index);
      return mix64(64'hf111 ^ {32'(level), 32'(index)});
    endfunction

    function void build();
      digit_t tags [];
      int     count;
      good.delete();
      count = (pages + 3) / 4;
      if (count > 8 ** (levels + 1))
        count = 8 ** (levels + 1);
      tags = new[count];
      /*verilator unroll_disable*/
      for (int s = 0; s < count; s++) begin
        line_t line;
        line = '0;
        /*verilator unroll_disable*/
        for (int r = 0; r < 4; r++)
          if (4*s + r < pages)
            line[128*r +: 128] = {mac_seed[4*s+r], data_seed[4*s+r]};
        good[node_addr(0, 39'(s))] = line;
        tags[s] = meta_tag(line, 0, 39'(s));
      end
      node_count[0] = count;
      /*verilator unroll_disable*/
      for (int k = 1; k <= levels; k++) begin
        digit_t parents [];
        int     parent_count;
        parent_count = (count + 7) / 8;
        parents = new[parent_count];
        /*verilator unroll_disable*/
        for (int n = 0; n < parent_count; n++) begin
          line_t line;
          /*verilator unroll_disable*/
          for (int i = 0; i < 8; i++)
            line[64*i +: 64] = (8*n + i < count) ? tags[8*n + i] : filler_tag(k - 1, 8*n + i);
          good[node_addr(k, 39'(n))] = line;
          parents[n] = meta_tag(line, k, 39'(n));
        end
        tags  = parents;
        count = parent_count;
        node_count[k] = count;
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++)
        root[64*i +: 64] = (i < count) ? tags[i] : filler_tag(levels, i);
    endfunction

    function logic [38:0] path_index(int page, int level);
      return 39'((page >> 2) >> (3 * level));
    endfunction

    // Pages past the root's eight children cannot be checked
    function bit page_in_tree(int page);
      return page < pages && path_index(page, levels) < 8;
    endfunction
  endclass

  // Expected response of one transaction
  typedef struct {
    logic [1:0] status;
    line_t      data;
    digit_t     tag;
  } response_t;

  // Configuration state and line transforms
  class ime_ref_engine;
    ime_domain_keys keys [8];
    logic [7:0]     key_valid;
    bit             root_loaded;
    line_t          root;
    bit             region_loaded;
    bit             locked;
    logic [45:0]    region_base;
    logic [45:0]    region_limit;
    bit             tree_loaded;
    int             tree_levels;
    logic [45:0]    tree_base [5];
    ime_tree        tree;
    line_t          memory [logic [45:0]];
    digit_t         memory_tag [logic [45:0]];

    function new(logic [63:0] seed);
      /*verilator unroll_disable*/
      for (int d = 0; d < 8; d++)
        keys[d] = new(mix64(seed + 64'(d) * 64'h1000));
      clear();
    endfunction

    function void clear();
      key_valid     = 8'h00;
      root_loaded   = 0;
      root          = '0;
      region_loaded = 0;
      locked        = 0;
      region_base   = '0;
      region_limit  = '0;
      tree_loaded   = 0;
      tree_levels   = 0;
      /*verilator unroll_disable*/
      foreach (tree_base[k])
        tree_base[k] = '0;
    endfunction

    function bit config_known(logic [45:0] number);
      if (number[45:12] != 0)
        return 0;
      if (number[11:8] == 4'h0)
        return number[3:0] <= 4'd10;
      if (number[11:6] == 6'b000100)
        return 1;
      return number[11:0] >= CFG_KEY_VALID && number[11:0] <= IRQ_CLEAR_REGISTER;
    endfunction

    function bit clears_irq(logic [45:0] number);
      return number == 46'(IRQ_CLEAR_REGISTER);
    endfunction

    // Take one CONFIG into the model. Round keys and powers go into keys[], so
    // that a write that is applied changes the expected lines, and one that is
    // refused leaves them. The lock is set once the LOCK is applied, so every
    // later CONFIG but ROOT and IRQ_CLEAR is refused like one to an unknown
    // register. IRQ_CLEAR changes no register of the model.
    function logic [1:0] apply_config(logic [45:0] number, line_t value);
      if (!config_known(number))
        return ST_PROTOCOL;
      if (locked && number[11:0] != CFG_ROOT && number[11:0] != IRQ_CLEAR_REGISTER)
        return ST_PROTOCOL;
      if (number[11:8] == 4'h0) begin
        keys[number[7:5]].write_round_key(int'(number[4]), int'(number[3:0]), value[127:0]);
        return ST_OK;
      end
      if (number[11:6] == 6'b000100) begin
        keys[number[5:3]].powers[int'(number[2:0]) + 1] = value[63:0];
        return ST_OK;
      end
      case (number[11:0])
        LOCK_REGISTER:
          if (value[0])
            locked = 1;
        CFG_KEY_VALID:
          key_valid = value[7:0];
        CFG_ROOT: begin
          root        = value;
          root_loaded = 1;
        end
        CFG_REGION: begin
          region_base   = value[45:0];
          region_limit  = value[109:64];
          region_loaded = value[109:64] > value[45:0];
        end
        CFG_TREE: begin
          tree_loaded = 1;
          tree_levels = int'(value[2:0]);
          /*verilator unroll_disable*/
          for (int k = 0; k < 5; k++)
            tree_base[k] = value[64*k + 64 +: 46];
        end
        default: ;
      endcase
      return ST_OK;
    endfunction

    function bit in_region(logic [45:0] addr);
      return region_loaded && addr >= region_base && addr < region_limit;
    endfunction

    function int page_of(logic [45:0] addr);
      return int'((addr - region_base) >> 6);
    endfunction

    function bit keys_usable(int domain);
      return root_loaded && key_valid[0] && key_valid[domain];
    endfunction

    function line_t counter_pads(int domain, int page, logic [45:0] addr);
      line_t pads;
      /*verilator unroll_disable*/
      for (int j = 0; j < 4; j++)
        pads[128*j +: 128] = aes_encrypt(keys[domain].data_schedule,
                                         counter_block(tree.data_seed[page], addr, j));
      return pads;
    endfunction

    function digit_t data_tag(int domain, int page, logic [45:0] addr, line_t cipher);
      block_t pad;
      pad = aes_encrypt(keys[domain].mac_schedule, data_mac_block(tree.mac_seed[page], addr));
      return line_hash(cipher, keys[domain].powers) ^ pad[63:0];
    endfunction

    // Encrypt a line as the engine would, for the DRAM image
    function void seal(int domain, logic [45:0] addr, line_t plain, output line_t cipher,
                       output digit_t tag);
      int page;
      page   = page_of(addr);
      cipher = plain ^ counter_pads(domain, page, addr);
      tag    = data_tag(domain, page, addr, cipher);
    endfunction

    // Write every line of the tree into DRAM
    function void store_tree();
      /*verilator unroll_disable*/
      foreach (tree.good[a])
        memory[a] = tree.good[a];
    endfunction

    // A walk passes only if every line on the page's path is as built
    function bit path_intact(int page);
      if (tree == null || !tree.page_in_tree(page))
        return 0;
      /*verilator unroll_disable*/
      for (int k = 0; k <= tree.levels; k++) begin
        logic [45:0] a;
        a = tree.node_addr(k, tree.path_index(page, k));
        if (!memory.exists(a) || memory[a] !== tree.good[a])
          return 0;
      end
      return 1;
    endfunction

    function bit protected_usable(int domain, logic [45:0] addr);
      return keys_usable(domain) && path_intact(page_of(addr));
    endfunction

    function response_t expect_write(int domain, logic [45:0] addr, line_t plain);
      response_t r;
      r.status = ST_BYPASS;
      r.data   = plain;
      r.tag    = '0;
      if (!in_region(addr))
        return r;
      r.status = ST_INTEGRITY;
      r.data   = '0;
      if (!protected_usable(domain, addr))
        return r;
      r.status = ST_OK;
      seal(domain, addr, plain, r.data, r.tag);
      return r;
    endfunction

    function response_t expect_read(int domain, logic [45:0] addr, line_t cipher, digit_t tag);
      response_t r;
      int        page;
      r.status = ST_BYPASS;
      r.data   = cipher;
      r.tag    = '0;
      if (!in_region(addr))
        return r;
      r.status = ST_INTEGRITY;
      r.data   = '0;
      if (!protected_usable(domain, addr))
        return r;
      page = page_of(addr);
      if (data_tag(domain, page, addr, cipher) !== tag)
        return r;
      r.status = ST_OK;
      r.data   = cipher ^ counter_pads(domain, page, addr);
      return r;
    endfunction
  endclass

  // Check AES and the hash algebra before any run
  function automatic int self_test();
    /*verilator no_inline_task*/
    int        failures;
    schedule_t schedule;
    powers_t   powers;
    line_t     line;
    digit_t    partial_sum;
    digit_t    horner;
    digit_t    h;
    failures = 0;

    if (SBOX[8'h00] !== 8'h63 || SBOX[8'h53] !== 8'hed) begin
      $display("REF FAIL sbox");
      failures++;
    end

    schedule = expand_key(FIPS_KEY);
    if (aes_encrypt(schedule, FIPS_PLAIN) !== FIPS_CIPHER) begin
      $display("REF FAIL aes %h", aes_encrypt(schedule, FIPS_PLAIN));
      failures++;
    end

    if (gf_mul(64'h8000_0000_0000_0000, 64'h2) !== 64'h1b) begin
      $display("REF FAIL gf reduction");
      failures++;
    end

    /*verilator unroll_disable*/
    for (int trial = 0; trial < 4; trial++) begin
      h = mix64(64'(trial) + 64'h77) | 64'h1;
      powers = hash_powers(h);
      line = mix_line(64'(trial) + 64'h99);
      partial_sum = 64'h0;
      /*verilator unroll_disable*/
      for (int lane = 0; lane < 4; lane++)
        partial_sum = partial_sum ^ lane_partial(line, powers, lane);
      horner = 64'h0;
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++)
        horner = gf_mul(horner ^ line_digit(line, i), h);
      if (partial_sum !== line_hash(line, powers) || horner !== line_hash(line, powers)) begin
        $display("REF FAIL hash algebra trial %0d", trial);
        failures++;
      end
      if (gf_mul(gf_inverse(h), h) !== 64'h1) begin
        $display("REF FAIL gf inverse trial %0d", trial);
        failures++;
      end
    end
    return failures;
  endfunction

endpackage
