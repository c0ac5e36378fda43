// Reference model of the Mansoura-AE action semantics and register map
package mae_model_pkg;

    localparam bit [31:0] MAE_ID = 32'h4D414531;
    localparam bit [31:0] MAE_REVISION = 32'h0000_0101;

    // register map
    localparam bit [15:0] ADDR_ID        = 16'h4000;
    localparam bit [15:0] ADDR_N_SLOTS   = 16'h4001;
    localparam bit [15:0] ADDR_SENT      = 16'h4002;
    localparam bit [15:0] ADDR_MALFORMED = 16'h4003;
    localparam bit [15:0] ADDR_LIST_ERR  = 16'h4004;
    localparam bit [15:0] ADDR_REVISION  = 16'h4005;

    // opcodes
    localparam int OP_NOP  = 0;
    localparam int OP_COPY = 1;
    localparam int OP_ADD  = 2;
    localparam int OP_SUB  = 3;
    localparam int OP_AND  = 4;
    localparam int OP_OR   = 5;
    localparam int OP_XOR  = 6;
    localparam int OP_SHL  = 7;
    localparam int OP_SHR  = 8;
    localparam int OP_MSET = 9;

    // realign codes
    localparam int RA_NONE = 0;
    localparam int RA_PUSH = 1;
    localparam int RA_POP  = 2;

    // One output header, both beats: bytes 0 to 63 in the first beat
    typedef struct packed {
        logic [1023:0] data;
        logic [127:0]  keep;
        logic [19:0]   user;
    } mae_header_t;

    function automatic bit [31:0] control_field(int length, int realign, int template_row,
                                                int offset, int size, int reserved = 0);
        bit [31:0] field;
        field[2:0]   = length[2:0];
        field[4:3]   = realign[1:0];
        field[12:5]  = template_row[7:0];
        field[17:13] = offset[4:0];
        field[23:18] = size[5:0];
        field[31:24] = reserved[7:0];
        return field;
    endfunction

    // A slot field previous it is cut to its width W
    function automatic bit [52:0] slot_field(int opcode, int dest, int a, int bsel, bit [36:0] b);
        bit [52:0] field;
        field[3:0]   = opcode[3:0];
        field[8:4]   = dest[4:0];
        field[13:9]  = a[4:0];
        field[15:14] = bsel[1:0];
        field[52:16] = b;
        return field;
    endfunction

    function automatic int slot_width(int n_slots);
        return 160 / n_slots;
    endfunction

    function automatic bit [191:0] make_bundle(int n_slots, bit [31:0] control, bit [52:0] slots [6]);
        bit [191:0] bundle;
        int width;
        width = slot_width(n_slots);
        bundle = '0;
        bundle[31:0] = control;
        for (int i = 0; i < n_slots; i++)
            for (int j = 0; j < width; j++)
                bundle[32 + width * i + j] = slots[i][j];
        return bundle;
    endfunction

    function automatic bit keep_contiguous(bit [63:0] keep);
        return (keep & (keep + 64'd1)) == 64'd0;
    endfunction

    function automatic int keep_length(bit [63:0] keep);
        int length;
        length = 0;
        while (length < 64 && keep[length])
            length++;
        return length;
    endfunction

    function automatic mae_header_t error_header(bit [19:0] user);
        mae_header_t header;
        header.data = '0;
        header.keep = {64'hFFFF_FFFF_FFFF_FFFF, 64'h0};
        header.user = user;
        return header;
    endfunction

    class mae_model;
        int n_slots;
        bit [191:0] bundle_mem [1024];
        bit [127:0] action_mem [1024];
        bit [511:0] template_mem [256];
        bit [31:0]  staging [16];
        bit [31:0]  vector [32];
        bit [31:0]  last_control;

        // side results of the last run_header
        int  bundles_run;
        bit  length_error;
        int  out_length;

        function new(int n_slots);
            this.n_slots = n_slots;
            foreach (bundle_mem[i]) bundle_mem[i] = '0;
            foreach (action_mem[i]) action_mem[i] = '0;
            foreach (template_mem[i]) template_mem[i] = '0;
            foreach (staging[i]) staging[i] = '0;
        endfunction

        // slot field of one bundle, zero-extended
        function bit [52:0] slot_of(bit [191:0] bundle, int index);
            bit [52:0] field;
            int width;
            width = slot_width(n_slots);
            field = '0;
            for (int j = 0; j < width; j++)
                field[j] = bundle[32 + width * index + j];
            return field;
        endfunction

        function bit [31:0] operand_b(bit [52:0] field, bit [31:0] words [32], bit [127:0] action);
            int imm_bits;
            bit [36:0] b;
            bit [31:0] imm;
            b = field[52:16];
            imm_bits = slot_width(n_slots) - 16;
            if (imm_bits > 32)
                imm_bits = 32;
            imm = '0;
            for (int j = 0; j < imm_bits; j++)
                imm[j] = b[j];
            case (field[15:14])
                2'd0: return words[b[4:0]];
                2'd1: return action[32 * b[1:0] +: 32];
                2'd2: return imm;
                default: begin
                    for (int j = imm_bits; j < 32; j++)
                        imm[j] = b[imm_bits - 1];
                    return imm;
                end
            endcase
        endfunction

        // One bundle: every slot reads the vector as it stood before, higher slots win
        function void run_bundle(bit [191:0] bundle, bit [127:0] action);
            bit [31:0] previous [32];
            bit [52:0] field;
            bit [31:0] a_word, b_word, mask, result;
            int dest;
            bit writes;
            previous = vector;
            for (int i = 0; i < n_slots; i++) begin
                field  = slot_of(bundle, i);
                dest   = field[8:4];
                a_word = previous[field[13:9]];
                b_word = operand_b(field, previous, action);
                writes = 1'b1;
                case (field[3:0])
                    OP_COPY: result = b_word;
                    OP_ADD:  result = a_word + b_word;
                    OP_SUB:  result = a_word - b_word;
                    OP_AND:  result = a_word & b_word;
                    OP_OR:   result = a_word | b_word;
                    OP_XOR:  result = a_word ^ b_word;
                    OP_SHL:  result = a_word << b_word[4:0];
                    OP_SHR:  result = a_word >> b_word[4:0];
                    OP_MSET: begin
                        mask = {{8{field[12]}}, {8{field[11]}}, {8{field[10]}}, {8{field[9]}}};
                        result = (previous[dest] & ~mask) | (b_word & mask);
                    end
                    default: begin
                        writes = 1'b0;
                        result = '0;
                    end
                endcase
                if (writes)
                    vector[dest] = result;
            end
        endfunction

        // Output header of a well-formed packet
        function mae_header_t run_header(bit [511:0] tdata, bit [63:0] tkeep, bit [19:0] tuser);
            mae_header_t header;
            bit [7:0] bytes_in [128];
            bit [7:0] bytes_out [128];
            bit [191:0] head, row_bits;
            bit [127:0] action;
            bit [511:0] template_row;
            int length, count, half, offset, units, realign;
            int pointer;

            length = keep_length(tkeep);
            pointer = tuser[9:0];
            action = action_mem[tuser[19:10]];

            // load: header bytes, zero beyond
            foreach (vector[w]) vector[w] = '0;
            for (int j = 0; j < length; j++)
                vector[j / 4][8 * (3 - j % 4) +: 8] = tdata[8 * j +: 8];

            head = bundle_mem[pointer];
            count = head[2:0];
            length_error = (count == 0 || count == 7);
            if (count == 0)
                count = 1;
            if (count == 7)
                count = 6;
            bundles_run = count;

            for (int k = 0; k < count; k++) begin
                row_bits = bundle_mem[(pointer + k) % 1024];
                last_control = row_bits[31:0];
                run_bundle(row_bits, action);
            end

            // realign from the last bundle's control field
            for (int j = 0; j < 128; j++)
                bytes_in[j] = vector[j / 4][8 * (3 - j % 4) +: 8];
            realign = last_control[4:3];
            template_row = template_mem[last_control[12:5]];
            half = length / 2;
            offset = last_control[17:13];
            if (offset > half)
                offset = half;
            units = last_control[23:18];
            out_length = length;
            foreach (bytes_out[j]) bytes_out[j] = '0;
            if (realign == RA_PUSH) begin
                if (units > 32)
                    units = 32;
                out_length = length + 2 * units;
                for (int j = 0; j < out_length; j++)
                    if (j < 2 * offset)
                        bytes_out[j] = bytes_in[j];
                    else if (j < 2 * offset + 2 * units)
                        bytes_out[j] = template_row[8 * (j - 2 * offset) +: 8];
                    else
                        bytes_out[j] = bytes_in[j - 2 * units];
            end else if (realign == RA_POP) begin
                if (units > half - offset)
                    units = half - offset;
                out_length = length - 2 * units;
                for (int j = 0; j < out_length; j++)
                    bytes_out[j] = (j < 2 * offset) ? bytes_in[j] : bytes_in[j + 2 * units];
            end else begin
                for (int j = 0; j < length; j++)
                    bytes_out[j] = bytes_in[j];
            end

            for (int j = 0; j < 128; j++) begin
                header.data[8 * j +: 8] = bytes_out[j];
                header.keep[j] = (j < out_length);
            end
            header.user = tuser;
            return header;
        endfunction

        // Register writes as the map defines them; only memory words change state
        function void reg_write(bit [15:0] addr, bit [31:0] data);
            int row, word;
            if (addr < 16'h2000) begin
                row = addr[12:3];
                word = addr[2:0];
                if (word < 5)
                    staging[word] = data;
                else if (word == 5) begin
                    for (int k = 0; k < 5; k++)
                        bundle_mem[row][32 * k +: 32] = staging[k];
                    bundle_mem[row][160 +: 32] = data;
                end
            end else if (addr < 16'h3000) begin
                row = addr[11:2];
                word = addr[1:0];
                if (word < 3)
                    staging[word] = data;
                else begin
                    for (int k = 0; k < 3; k++)
                        action_mem[row][32 * k +: 32] = staging[k];
                    action_mem[row][96 +: 32] = data;
                end
            end else if (addr < 16'h4000) begin
                row = addr[11:4];
                word = addr[3:0];
                if (word < 15)
                    staging[word] = data;
                else begin
                    for (int k = 0; k < 15; k++)
                        template_mem[row][32 * k +: 32] = staging[k];
                    template_mem[row][480 +: 32] = data;
                end
            end
        endfunction

        // Read of a memory word, or of the fixed registers; counters are the bench's
        function bit [31:0] reg_read(bit [15:0] addr);
            int row, word;
            if (addr < 16'h2000) begin
                row = addr[12:3];
                word = addr[2:0];
                return (word < 6) ? bundle_mem[row][32 * word +: 32] : 32'd0;
            end else if (addr < 16'h3000) begin
                return action_mem[addr[11:2]][32 * addr[1:0] +: 32];
            end else if (addr < 16'h4000) begin
                return template_mem[addr[11:4]][32 * addr[3:0] +: 32];
            end else if (addr == ADDR_ID) begin
                return MAE_ID;
            end else if (addr == ADDR_N_SLOTS) begin
                return n_slots;
            end else if (addr == ADDR_REVISION) begin
                return MAE_REVISION;
            end
            return 32'd0;
        endfunction
    endclass

endpackage
