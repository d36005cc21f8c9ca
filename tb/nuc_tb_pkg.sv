package nuc_tb_pkg;

    localparam int STAGES = 4;

    // REGISTER MAP
    localparam logic [11:0] REG_ID          = 12'h000;
    localparam logic [11:0] REG_CTRL        = 12'h004;
    localparam logic [11:0] REG_MOTION_THR  = 12'h008;
    localparam logic [11:0] REG_HIST_MIN    = 12'h00C;
    localparam logic [11:0] REG_EDGE_THR    = 12'h010;
    localparam logic [11:0] REG_MU          = 12'h014;
    localparam logic [11:0] REG_TD_SHIFT    = 12'h018;
    localparam logic [11:0] REG_EXP_WIDTH   = 12'h01C;
    localparam logic [11:0] REG_EXP_HEIGHT  = 12'h020;
    localparam logic [11:0] REG_WEIGHT      = 12'h040;
    localparam logic [11:0] REG_STATUS      = 12'h080;
    localparam logic [11:0] REG_FRAME_COUNT = 12'h084;
    localparam logic [11:0] REG_STAT_COUNT  = 12'h088;
    localparam logic [11:0] REG_STAT_SUM    = 12'h08C;
    localparam logic [11:0] REG_LINE_PERIOD = 12'h090;
    localparam logic [11:0] REG_FRAME_SIZE  = 12'h094;
    localparam logic [11:0] REG_LAST_FRAME  = 12'h098;

    localparam logic [31:0] ID_VALUE = 32'h4E55_4301;

    // STATUS BITS
    localparam logic [4:0] RD_UNDERRUN  = 5'b00001;
    localparam logic [4:0] RD_SYNC      = 5'b00010;
    localparam logic [4:0] WR_OVERFLOW  = 5'b00100;
    localparam logic [4:0] GEOMETRY     = 5'b01000;
    localparam logic [4:0] FRAME_TIMING = 5'b10000;

    // PSEUDO-RANDOM NUMBERS
    // The bench keeps its own generator so that a run repeats whatever the
    // simulator's seed is.
    class nuc_tb_random;
        longint unsigned state = 0;

        function new(longint unsigned seed);
            state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
            if (state == 0)
                state = 1;
        endfunction

        function longint unsigned next();
            state ^= state >> 12;
            state ^= state << 25;
            state ^= state >> 27;
            return state * 64'h2545_F491_4F6C_DD1D;
        endfunction

        function int range(int low, int high);
            longint unsigned span;
            span = longint'(high) - longint'(low) + 1;
            return low + int'(next() % span);
        endfunction

        function bit chance(int percent);
            return range(0, 99) < percent;
        endfunction
    endclass

    // CONFIGURATION
    class nuc_tb_settings;
        bit enable = 0;
        int motion_thr = 0;
        int hist_min = 0;
        int edge_thr = 0;
        int mu = 0;
        int td_shift = 0;
        int exp_width = 0;
        int exp_height = 0;
        int weight[15];

        function new();
            set_defaults();
        endfunction

        function void set_defaults();
            enable = 0;
            motion_thr = 64;
            hist_min = 2;
            edge_thr = 4096;
            mu = 64;
            td_shift = 4;
            exp_width = 1280;
            exp_height = 1024;
            foreach (weight[i])
                weight[i] = 128;
        endfunction

        function nuc_tb_settings copy();
            nuc_tb_settings twin = new();
            twin.enable = enable;
            twin.motion_thr = motion_thr;
            twin.hist_min = hist_min;
            twin.edge_thr = edge_thr;
            twin.mu = mu;
            twin.td_shift = td_shift;
            twin.exp_width = exp_width;
            twin.exp_height = exp_height;
            twin.weight = weight;
            return twin;
        endfunction

        function bit is_config_register(logic [11:0] address);
            return (address >= REG_CTRL && address <= REG_EXP_HEIGHT) ||
                   (address >= REG_WEIGHT && address < REG_WEIGHT + 60);
        endfunction

        // Register image as read back
        function logic [31:0] read(logic [11:0] address);
            logic [11:0] word = {address[11:2], 2'b00};
            case (word)
                REG_CTRL:       return 32'(enable);
                REG_MOTION_THR: return 32'(motion_thr);
                REG_HIST_MIN:   return 32'(hist_min);
                REG_EDGE_THR:   return 32'(edge_thr);
                REG_MU:         return 32'(mu);
                REG_TD_SHIFT:   return 32'(td_shift);
                REG_EXP_WIDTH:  return 32'(exp_width);
                REG_EXP_HEIGHT: return 32'(exp_height);
                default: begin
                    if (word >= REG_WEIGHT && word < REG_WEIGHT + 60)
                        return 32'(weight[(word - REG_WEIGHT) >> 2]);
                    return 32'h0;
                end
            endcase
        endfunction

        function void write(logic [11:0] address, logic [31:0] data);
            logic [11:0] word = {address[11:2], 2'b00};
            case (word)
                REG_CTRL:       enable = data[0];
                REG_MOTION_THR: motion_thr = int'(data[13:0]);
                REG_HIST_MIN:   hist_min = int'(data[3:0]);
                REG_EDGE_THR:   edge_thr = int'(data[15:0]);
                REG_MU:         mu = int'(data[11:0]);
                REG_TD_SHIFT:   td_shift = int'(data[3:0]);
                REG_EXP_WIDTH:  exp_width = int'(data[11:0]);
                REG_EXP_HEIGHT: exp_height = int'(data[11:0]);
                default: begin
                    if (word >= REG_WEIGHT && word < REG_WEIGHT + 60)
                        weight[(word - REG_WEIGHT) >> 2] = int'(data[7:0]);
                end
            endcase
        endfunction

        function void randomize_fields(nuc_tb_random generator);
            enable = 1;
            motion_thr = generator.range(8, 400);
            hist_min = generator.range(0, 6);
            edge_thr = generator.chance(20) ? generator.range(0, 64) : generator.range(200, 65535);
            mu = generator.chance(20) ? generator.range(0, 4095) : generator.range(16, 1200);
            td_shift = generator.range(0, 8);
            foreach (weight[i])
                weight[i] = generator.range(0, 255);
        endfunction
    endclass

    // FRAME
    // One frame as the bench sends it, the read fields its pixels get, and
    // what the specification predicts at the outputs.
    class nuc_tb_frame;
        int number = 0;
        int width = 0;
        int height = 0;
        int line_period = 0;
        int rows_sent = 0;
        int send_period = 0;
        longint first_sample = 0;
        int fv_lead = 8;
        int fv_tail = 8;
        string label;
        nuc_tb_settings settings;

        logic [13:0] raw[];
        logic [15:0] offset[];
        logic [13:0] prev_raw[];
        logic [3:0] hist[];
        bit nobeat[];
        int abort_pixel = -1;

        // Prediction
        logic [15:0] pix_out[];
        logic [33:0] write_beat[];
        longint stat_count = 0;
        longint stat_sum = 0;
        bit commit = 1;
        logic [4:0] status = '0;
        logic [4:0] status_care = 5'h1F;
        bit check_registers = 1;
        bit expect_output = 1;

        // Checking options
        bit cut = 0;
        bit drops_allowed = 0;
        bit write_latency = 1;
        nuc_tb_frame alternative;

        // Results
        nuc_tb_frame chosen;
        bit pix_done = 0;
        bit write_done = 0;
        longint frame_count = 0;

        // The source may send more rows than the block takes into the frame
        function new(int frame_width, int frame_height, int sent = 0);
            width = frame_width;
            height = frame_height;
            rows_sent = sent > frame_height ? sent : frame_height;
            raw = new[frame_width * rows_sent];
            offset = new[frame_width * frame_height];
            prev_raw = new[frame_width * frame_height];
            hist = new[frame_width * frame_height];
            nobeat = new[frame_width * frame_height];
            foreach (nobeat[i]) begin
                nobeat[i] = 0;
                offset[i] = '0;
                prev_raw[i] = '0;
                hist[i] = '0;
            end
        endfunction

        function int pixels();
            return width * height;
        endfunction

        function longint sample_cycle(int index);
            return first_sample + longint'(index / width) * line_period + index % width;
        endfunction

        // Copy with the same inputs, for a second reading of an ambiguous case
        function nuc_tb_frame variant();
            nuc_tb_frame twin = new(width, height, rows_sent);
            twin.number = number;
            twin.line_period = line_period;
            twin.send_period = send_period;
            twin.first_sample = first_sample;
            twin.fv_lead = fv_lead;
            twin.fv_tail = fv_tail;
            twin.label = label;
            twin.settings = settings;
            twin.raw = raw;
            twin.offset = offset;
            twin.prev_raw = prev_raw;
            twin.hist = hist;
            twin.nobeat = nobeat;
            twin.abort_pixel = abort_pixel;
            twin.commit = commit;
            twin.status = status;
            twin.status_care = status_care;
            twin.check_registers = check_registers;
            twin.write_latency = write_latency;
            twin.drops_allowed = drops_allowed;
            return twin;
        endfunction

        function void set_nobeat(int first, int last);
            for (int i = first; i <= last && i < pixels(); i++)
                nobeat[i] = 1;
        endfunction
    endclass

    // REFERENCE MODEL
    class nuc_tb_reference;
        static int rsqrt_table[64];
        static bit table_ready;

        static function longint square_root(longint value);
            longint root;
            longint next_root;
            if (value < 2)
                return value;
            root = value;
            next_root = (root + 1) / 2;
            while (next_root < root) begin
                root = next_root;
                next_root = (root + value / root) / 2;
            end
            return root;
        endfunction

        // Bin centre N/64 of each mantissa bin, nearest integer to 2**18/sqrt(N)
        static function void build_table();
            for (int index = 0; index < 64; index++) begin
                longint centre;
                longint twice;
                centre = index < 32 ? 65 + 2 * index : 130 + 4 * (index - 32);
                twice = square_root((longint'(1) << 38) / centre);
                rsqrt_table[index] = int'((twice + 1) / 2);
            end
            table_ready = 1;
        endfunction

        static function longint rne(longint value, int shift);
            return (value + (longint'(1) <<< (shift - 1)) - 1 + ((value >>> shift) & 1)) >>> shift;
        endfunction

        static function longint clip(longint value, longint low, longint high);
            if (value < low)
                return low;
            if (value > high)
                return high;
            return value;
        endfunction

        static function int leading_zeros(longint value);
            for (int position = 31; position >= 0; position--)
                if (value[position])
                    return 31 - position;
            return 32;
        endfunction

        static function void normalize(longint gx, longint gy, int edge_thr,
                                       output longint nx, output longint ny, output bit edge_gate);
            longint s;
            longint u;
            longint y0;
            longint a;
            longint m;
            longint b;
            longint t3;
            longint y1;
            int shift;
            int index;

            s = gx * gx + gy * gy + 256;
            edge_gate = (s >> 10) > longint'(edge_thr);
            shift = 2 * (leading_zeros(s) / 2);
            u = (s << shift) & 64'hFFFF_FFFF;
            index = u[31] ? 32 + int'((u >> 26) & 31) : int'((u >> 25) & 31);
            y0 = longint'(rsqrt_table[index]);
            a = clip(rne(y0 * y0, 15), 0, 65535);
            m = u >> 16;
            b = clip(rne(m * a, 14), 0, 131071);
            t3 = clip(3 * 32768 - b, 0, 131071);
            y1 = clip(rne(y0 * t3, 16), 0, 65535);
            nx = clip(rne(gx * y1, 20 - shift / 2), -2048, 2047);
            ny = clip(rne(gy * y1, 20 - shift / 2), -2048, 2047);
        endfunction

        // Frozen bit seen by stage k when it computes row y: that of row y+1+k
        static function bit frozen(nuc_tb_frame frame, int x, int row);
            if (frame.abort_pixel < 0)
                return 0;
            if (row >= frame.height)
                return 1;
            return row * frame.width + x >= frame.abort_pixel;
        endfunction

        static function void predict(nuc_tb_frame frame);
            int width = frame.width;
            int height = frame.height;
            int count = frame.pixels();
            nuc_tb_settings cfg = frame.settings;
            longint raw[];
            longint offset[];
            longint next_offset[];
            longint corrected[];
            longint nx[];
            longint ny[];
            bit edge_gate[];
            bit motion[];
            bit masked[];
            int code[];
            int hist_new[];
            longint stat_count = 0;
            longint stat_sum = 0;

            if (!table_ready)
                build_table();

            raw = new[count];
            offset = new[count];
            next_offset = new[count];
            corrected = new[count];
            nx = new[count];
            ny = new[count];
            edge_gate = new[count];
            motion = new[count];
            masked = new[count];
            code = new[count];
            hist_new = new[count];

            // FRONT END
            for (int i = 0; i < count; i++) begin
                longint previous;
                longint difference;
                raw[i] = longint'(frame.raw[i]);
                previous = frame.nobeat[i] ? raw[i] : longint'(frame.prev_raw[i]);
                offset[i] = frame.nobeat[i] ? 0 : longint'($signed(frame.offset[i]));
                difference = raw[i] - previous;
                if (difference < 0)
                    difference = -difference;
                motion[i] = difference > longint'(cfg.motion_thr);
                code[i] = int'(clip(difference >> cfg.td_shift, 0, 15));
            end

            for (int y = 0; y < height; y++) begin
                for (int x = 0; x < width; x++) begin
                    int i = y * width + x;
                    bit dilated = 0;
                    for (int dy = -1; dy <= 1; dy++)
                        for (int dx = -1; dx <= 1; dx++)
                            if (y + dy >= 0 && y + dy < height && x + dx >= 0 && x + dx < width)
                                dilated |= motion[(y + dy) * width + x + dx];
                    if (frame.nobeat[i] || dilated)
                        hist_new[i] = 0;
                    else
                        hist_new[i] = frame.hist[i] == 15 ? 15 : int'(frame.hist[i]) + 1;
                    masked[i] = dilated || frame.nobeat[i] || hist_new[i] < cfg.hist_min;
                end
            end

            // ITERATION STAGES
            for (int stage = 0; stage < STAGES; stage++) begin
                for (int i = 0; i < count; i++)
                    corrected[i] = 16 * raw[i] - offset[i];

                for (int y = 0; y < height; y++) begin
                    for (int x = 0; x < width; x++) begin
                        int i = y * width + x;
                        longint gx;
                        longint gy;
                        gx = x == width - 1 ? 0 : clip(corrected[i + 1] - corrected[i], -32768, 32767);
                        gy = y == height - 1 ? 0 : clip(corrected[i + width] - corrected[i], -32768, 32767);
                        normalize(gx, gy, cfg.edge_thr, nx[i], ny[i], edge_gate[i]);
                    end
                end

                for (int y = 0; y < height; y++) begin
                    for (int x = 0; x < width; x++) begin
                        int i = y * width + x;
                        longint divergence;
                        longint weight;
                        longint t;
                        longint q;
                        longint step;
                        divergence = nx[i] - (x > 0 ? nx[i - 1] : 0) + ny[i] - (y > 0 ? ny[i - width] : 0);
                        weight = code[i] == 15 ? 0 : longint'(cfg.weight[code[i]]);
                        t = clip(rne(weight * divergence, 8), -8192, 8191);
                        q = rne(longint'(cfg.mu) * t, 10);
                        step = clip(-q, -2048, 2047);
                        if (masked[i] || edge_gate[i] || !cfg.enable || frozen(frame, x, y + 1 + stage))
                            step = 0;
                        next_offset[i] = clip(offset[i] + step, -32768, 32767);
                        if (step != 0) begin
                            stat_count = stat_count + 1;
                            stat_sum = stat_sum + (step < 0 ? -step : step);
                        end
                    end
                end
                offset = next_offset;
                next_offset = new[count];
            end

            // OUTPUT
            frame.pix_out = new[count];
            frame.write_beat = new[count];
            for (int i = 0; i < count; i++) begin
                logic [15:0] offset_bits;
                offset_bits = 16'(offset[i]);
                frame.pix_out[i] = 16'(clip(rne(16 * raw[i] - offset[i], 2), 0, 65535));
                frame.write_beat[i] = {4'(hist_new[i]), frame.raw[i], offset_bits};
            end
            frame.stat_count = clip(stat_count, 0, 64'hFFFF_FFFF);
            frame.stat_sum = clip(stat_sum, 0, 64'hFFFF_FFFF);
        endfunction
    endclass

    // SCENE
    // Sloped background, a column-wise and a pixel-wise fixed pattern, a bright
    // block that moves between frames, temporal noise and sparse spikes.
    class nuc_tb_scene;
        int width = 0;
        int height = 0;
        int pattern[];
        int base_level = 3000;
        int noise = 3;
        int block_left = 200;
        int block_speed = 40;
        int block_width = 80;
        int block_top = 1;
        int block_bottom = 3;
        int block_level = 3500;
        int spike_percent = 1;
        nuc_tb_random generator;

        function new(int scene_width, int scene_height, nuc_tb_random source);
            int column[];
            width = scene_width;
            height = scene_height;
            generator = source;
            pattern = new[scene_width * scene_height];
            column = new[scene_width];
            foreach (column[x])
                column[x] = generator.range(-30, 30);
            foreach (pattern[i])
                pattern[i] = column[i % scene_width] + generator.range(-10, 10);
        endfunction

        function void frame_raw(nuc_tb_frame frame, int index, int rows);
            int left = block_left + block_speed * index;
            for (int y = 0; y < rows; y++) begin
                for (int x = 0; x < width; x++) begin
                    int value;
                    value = base_level + 2 * x + 25 * y + pattern[y * width + x];
                    if (x >= left && x < left + block_width && y >= block_top && y <= block_bottom)
                        value += block_level;
                    value += generator.range(-noise, noise);
                    if (generator.range(0, 999) < spike_percent * 10)
                        value += generator.chance(50) ? 300 : -300;
                    if (value < 0)
                        value = 0;
                    if (value > 16383)
                        value = 16383;
                    frame.raw[y * width + x] = 14'(value);
                end
            end
        endfunction
    endclass

    // READ STREAM PLAN
    // Beats the DMA offers for one frame, with the first cycle it may offer
    // the first beat and the stalls it inserts before given beats.
    class nuc_tb_read_plan;
        longint start = 0;
        logic [33:0] data[];
        bit first[];
        bit last[];
        int stall_at[$];
        int stall_cycles[$];
        int index = 0;
        int stall_left = 0;
        string label;

        function new(int beats);
            data = new[beats];
            first = new[beats];
            last = new[beats];
        endfunction

        function void add_stall(int beat, int cycles);
            stall_at.push_back(beat);
            stall_cycles.push_back(cycles);
        endfunction

        function int stall_before(int beat);
            foreach (stall_at[i])
                if (stall_at[i] == beat)
                    return stall_cycles[i];
            return 0;
        endfunction
    endclass

    // OUTPUT CAPTURE
    class nuc_tb_capture;
        longint start = 0;
        bit ignored = 0;
        bit cut = 0;
        int expected = 0;
        logic [15:0] pixel[$];
        longint pixel_cycle[$];
        logic [63:0] beat[$];
        bit beat_last[$];
        logic [1:0] beat_user[$];
        longint beat_cycle[$];
    endclass

    // APB REQUEST
    class nuc_tb_apb_request;
        logic [11:0] address = '0;
        bit write = 0;
        logic [31:0] wdata = '0;
        bit now = 0;
        logic [31:0] rdata = '0;
        bit error = 0;
        bit completed = 0;
        bit done = 0;
    endclass

endpackage
