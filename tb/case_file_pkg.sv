package case_file_pkg;

  typedef string words_t [$];

  // words of one line up to a '#'
  function automatic words_t case_words(input string line);
    words_t words;
    int start;
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      bit blank;
      blank = (i == line.len()) || line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r"
              || line[i] == "#";
      if (blank && start >= 0) begin
        words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (!blank && start < 0) begin
        start = i;
      end
      if (i < line.len() && line[i] == "#") break;
    end
    return words;
  endfunction

  function automatic bit case_number(input string word, output int value);
    int first;
    value = 0;
    first = (word.len() > 1 && word[0] == "-") ? 1 : 0;
    if (word.len() == first) return 0;
    for (int i = first; i < word.len(); i++) begin
      if (word[i] < "0" || word[i] > "9") return 0;
      value = 10 * value + int'(word[i]) - int'("0");
    end
    if (first == 1) value = -value;
    return 1;
  endfunction

  // One typed row of a low-PAPR table, u and then phi(n), packed as software loads it: code (phi + 3) / 2 of
  // element n at bits [2n+1:2n], elements 12 to 23 in the upper word.
  function automatic bit phase_row(input words_t words, input int length, output int group,
                                   output logic [47:0] codes);
    int value;
    bit good;
    codes = '0;
    good = words.size() == length + 1 && case_number(words[0], group) && group >= 0 && group < 30;
    for (int n = 0; good && n < length; n++) begin
      good = case_number(words[n + 1], value) && value inside {-3, -1, 1, 3};
      codes[2 * n +: 2] = 2'((value + 3) / 2);
    end
    return good;
  endfunction

  // every typed row of one file, with the lines that are not rows
  function automatic bit read_phase_rows(input string path, input int length, output int groups [$],
                                         output logic [47:0] rows [$], output words_t problems);
    int file;
    string line;
    int group;
    logic [47:0] codes;
    groups.delete();
    rows.delete();
    problems.delete();
    file = $fopen(path, "r");
    if (file == 0) return 0;
    while ($fgets(line, file) > 0) begin
      if (case_words(line).size() == 0) continue;
      if (phase_row(case_words(line), length, group, codes)) begin
        groups.push_back(group);
        rows.push_back(codes);
      end else begin
        problems.push_back(line);
      end
    end
    $fclose(file);
    return 1;
  endfunction

  // a known-answer job: its job line and the expected DMRS samples per hop, in stream order
  class known_answer;
    int fields [11];
    logic [13:0] mask [2];
    int sample_hop [$];
    int sample_symbol [$];
    int sample_index [$];
    logic [31:0] sample_value [$];

    function new();
      mask[0] = '0;
      mask[1] = '0;
    endfunction

    // stream order: PRB, then DMRS symbol, then subcarrier
    function void expected(input int hop, output logic [31:0] samples [$]);
      int symbols;
      int position;
      int index;
      logic [31:0] ordered [];
      symbols = $countones(mask[hop]);
      ordered = new[12 * symbols * (fields[1] > 0 ? fields[1] : 1)];
      samples.delete();
      foreach (ordered[i]) ordered[i] = 'x;
      foreach (sample_hop[i]) begin
        if (sample_hop[i] != hop) continue;
        position = $countones(mask[hop] & ((14'd1 << sample_symbol[i]) - 14'd1));
        index = (sample_index[i] / 12) * 12 * symbols + 12 * position + sample_index[i] % 12;
        if (index < ordered.size()) ordered[index] = sample_value[i];
      end
      foreach (ordered[i]) samples.push_back(ordered[i]);
    endfunction
  endclass

  // Known-answer jobs of one sequence length: a job line "job format4 P N l' hopping add_dmrs n_ID n_s hop_mode
  // occ_len4 occ_idx" and then its lines "sample hop l n I Q". Lines that are not understood are returned.
  function automatic bit read_known_answers(input string path, input int length, output known_answer jobs [$],
                                            output words_t problems);
    int file;
    string line;
    words_t words;
    int numbers [11];
    bit good;
    known_answer job;
    jobs.delete();
    problems.delete();
    file = $fopen(path, "r");
    if (file == 0) return 0;
    while ($fgets(line, file) > 0) begin
      words = case_words(line);
      if (words.size() == 0) continue;
      good = 1;
      if (words[0] == "job" && words.size() == 12) begin
        for (int i = 0; i < 11; i++) good &= case_number(words[i + 1], numbers[i]);
        good &= 12 * numbers[1] == length;
        if (good) begin
          job = new();
          job.fields = numbers;
          jobs.push_back(job);
        end
      end else if (words[0] == "sample" && words.size() == 6 && jobs.size() > 0) begin
        for (int i = 0; i < 5; i++) good &= case_number(words[i + 1], numbers[i]);
        good &= numbers[0] inside {0, 1} && numbers[1] >= 0 && numbers[1] < 14 && numbers[2] >= 0
                && numbers[2] < length;
        if (good) begin
          job.mask[numbers[0]][numbers[1]] = 1'b1;
          job.sample_hop.push_back(numbers[0]);
          job.sample_symbol.push_back(numbers[1]);
          job.sample_index.push_back(numbers[2]);
          job.sample_value.push_back({16'(numbers[4]), 16'(numbers[3])});
        end
      end else begin
        good = 0;
      end
      if (!good) problems.push_back(line);
    end
    $fclose(file);
    return 1;
  endfunction

  // Bound of a DMRS sample against its exact value: 1 LSB of the sine table against the exact angle, 1 LSB for its
  // full scale of 32767 against 2^15, and 1.05 LSB for the cyclic shift phase CS[j], which is within 1/3 of 2^-16
  // turn.
  localparam int DMRS_TOLERANCE = 3;

  // largest difference of I or Q
  function automatic int sample_distance(input logic [31:0] got, input logic [31:0] expected);
    int worst;
    int difference;
    worst = 0;
    for (int part = 0; part < 2; part++) begin
      difference = int'(signed'(got[16 * part +: 16])) - int'(signed'(expected[16 * part +: 16]));
      if (difference < 0) difference = -difference;
      if (difference > worst) worst = difference;
    end
    if ($isunknown(expected)) worst = 65536;
    return worst;
  endfunction

endpackage
