package dcu_tb_pkg;

  localparam int MaxPixels = 224 * 172;
  localparam int MaxWords = 51338;
  localparam int ParamWords = 9 + 256 + 256;
  localparam logic [111:0] TagMask = {4'hF, 3'b000, 3'b111, 102'd0};

  // ray table entry of column 0 and row 0 of each level
  localparam int ColumnBase [5] = '{0, 224, 336, 392, 420};
  localparam int RowBase [5] = '{0, 172, 258, 301, 323};

  localparam string KindNames [4] = '{"in", "out", "cycle", "counts"};

  function automatic int level_size(int size, int level);
    return (size + (1 << level) - 1) >> level;
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // A case of the reference vectors, with the output schedule of its size.
  class dcu_case;
    string name;
    string folder;
    logic [31:0] param [0:ParamWords-1];
    int width;
    int height;
    logic [31:0] filter;
    logic [31:0] amplitude;
    int steps;
    int frames;
    int words;
    int coarse;
    int drain;
    int level_width [5];
    int level_height [5];
    int level_words [5];
    int level_first [5];   // index of the level's first word in output order
    int pass_start [5];    // output pass start, in cycles after c0
    int latency;
    bit column_used [256];
    bit row_used [256];

    function new(string case_name);
      name = case_name;
      folder = {"tests/cases/", case_name};
    endfunction

    function string frame_file(int frame, string kind);
      return $sformatf("%s/frame%0d_%s.hex", folder, frame, kind);
    endfunction

    // Returns an empty string when the case is complete, else the missing file.
    function string load();
      string path;

      path = {folder, "/params.hex"};
      if (!file_exists(path)) begin
        return path;
      end
      foreach (param[i]) begin
        param[i] = '0;
      end
      $readmemh(path, param);
      width = int'(param[0]);
      height = int'(param[1]);
      filter = param[2];
      amplitude = param[3];
      steps = int'(param[4]);
      frames = int'(param[5]);
      words = int'(param[6]);
      coarse = int'(param[7]);
      drain = int'(param[8]);
      for (int frame = 0; frame < frames; frame++) begin
        foreach (KindNames[k]) begin
          path = frame_file(frame, KindNames[k]);
          if (!file_exists(path)) begin
            return path;
          end
        end
      end
      derive();
      return "";
    endfunction

    // A frame that the bench makes itself, with the ray tables of source.
    function void make(int frame_width, int frame_height, logic [31:0] filter_value,
                       logic [31:0] amplitude_value, dcu_case source);
      param = source.param;
      width = frame_width;
      height = frame_height;
      filter = filter_value;
      amplitude = amplitude_value;
      steps = source.steps;
      frames = 1;
      derive();
      words = total_words();
    endfunction

    // Ray factors at the limits of Q2.14, so that vertices saturate.
    function void extreme_tables();
      for (int word = 0; word < 256; word++) begin
        param[9 + word] = 32'h8000_7FFF;
        param[9 + 256 + word] = 32'h7FFF_8000;
      end
    endfunction

    function void derive();
      int push2;
      int push3;
      int push4;
      int row4;

      // level sizes
      for (int level = 0; level < 5; level++) begin
        level_width[level] = level_size(width, level);
        level_height[level] = level_size(height, level);
        level_words[level] = level_width[level] * level_height[level];
      end
      level_first[4] = 0;
      for (int level = 3; level >= 0; level--) begin
        level_first[level] = level_first[level + 1] + level_words[level + 1];
      end

      // pass starts after c0
      latency = 33 + 7 * steps;
      push2 = width + level_width[1] + 48;
      push3 = push2 + level_words[2] + 16;
      push4 = push3 + level_words[3] + 16;
      row4 = level_width[4];
      if (2 * ((level_width[3] + 3) / 4) > row4) begin
        row4 = 2 * ((level_width[3] + 3) / 4);
      end
      pass_start[4] = push4 + level_height[4] * row4 + 16;
      pass_start[3] = pass_start[4] + level_words[4] + 16;
      pass_start[2] = pass_start[3] + level_words[3] + 16;
      pass_start[1] = pass_start[2] + level_words[2] + 16;
      pass_start[0] = pass_start[1] + level_words[1] + 16;

      // ray table words that this size reads
      foreach (column_used[i]) begin
        column_used[i] = 1'b0;
        row_used[i] = 1'b0;
      end
      for (int level = 0; level < 5; level++) begin
        for (int x = 0; x < level_width[level]; x++) begin
          column_used[(ColumnBase[level] + x) >> 1] = 1'b1;
        end
        for (int y = 0; y < level_height[level]; y++) begin
          row_used[(RowBase[level] + y) >> 1] = 1'b1;
        end
      end
    endfunction

    function logic [31:0] ray_col(int index);
      return param[9 + index];
    endfunction

    function logic [31:0] ray_row(int index);
      return param[9 + 256 + index];
    endfunction

    function longint column_factor(int entry);
      logic [31:0] word;
      word = ray_col(entry >> 1);
      return longint'($signed(entry[0] ? word[31:16] : word[15:0]));
    endfunction

    function longint row_factor(int entry);
      logic [31:0] word;
      word = ray_row(entry >> 1);
      return longint'($signed(entry[0] ? word[31:16] : word[15:0]));
    endfunction

    function int total_words();
      return level_first[0] + level_words[0];
    endfunction

    function int word_level(int index);
      for (int level = 0; level < 5; level++) begin
        if (index >= level_first[level]) begin
          return level;
        end
      end
      return 4;
    endfunction

    // cycle offset of output word index after c0
    function int word_offset(int index);
      int level;
      level = word_level(index);
      return pass_start[level] + index - level_first[level] + latency;
    endfunction

    // level, first, last, frame end and row start fields of output word index
    function logic [111:0] word_tag(int index);
      int level;
      int pixel;
      logic [111:0] tag;
      level = word_level(index);
      pixel = index - level_first[level];
      tag = '0;
      tag[104:102] = 3'(level);
      tag[108] = pixel == 0;
      tag[109] = pixel == level_words[level] - 1;
      tag[110] = (level == 0) && (pixel == level_words[0] - 1);
      tag[111] = (pixel % level_width[level]) == 0;
      return tag;
    endfunction

    function string where(int index);
      int level;
      int pixel;
      level = word_level(index);
      pixel = index - level_first[level];
      return $sformatf("word %0d (level %0d x %0d y %0d)", index, level,
                       pixel % level_width[level], pixel / level_width[level]);
    endfunction
  endclass

endpackage
