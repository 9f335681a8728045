// Deinterleaver schedule cycle model

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <string>
#include <vector>

namespace {

constexpr int kUsed = 3076;
constexpr int kPilots = 384;
constexpr int kData = 2610;
constexpr int kSymbolWords = 1 + 4 * kUsed;
constexpr int kSlotSymbols = 53;
constexpr int kSlotDataLimit = 138240;
constexpr int kBlockSoftBits = 138240;
constexpr int kBlockPairs = kBlockSoftBits / 2;
constexpr int kLaneWrites = kBlockSoftBits / 4;
constexpr int kBodyModulus = 8447;
constexpr int kHeadBase = 8448;
constexpr int kWords = 10240;
constexpr int kSoftModulus = 138239;
constexpr int kBufferWords = 3072;
constexpr int kEstimatorLatency = 4;
constexpr int64_t kCorePeriod = 1176;
constexpr int64_t kLinkPeriod = 1000;
constexpr int64_t kNever = INT64_MAX / 4;

const int kContinual[] = {
    0, 22, 78, 92, 168, 174, 244, 274, 278, 344, 382, 424, 426, 496, 500, 564, 608, 650, 688,
    712, 740, 772, 846, 848, 932, 942, 950, 980, 1012, 1066, 1126, 1158, 1214, 1244, 1276,
    1280, 1326, 1378, 1408, 1508, 1537, 1538, 1566, 1666, 1736, 1748, 1794, 1798, 1850, 1860,
    1916, 1948, 2008, 2062, 2094, 2124, 2132, 2142, 2226, 2228, 2302, 2334, 2362, 2386, 2424,
    2466, 2510, 2574, 2576, 2648, 2650, 2692, 2732, 2800, 2802, 2872, 2876, 2906, 2976, 2982,
    3058, 3075};

struct Options {
  int modulation = 2;
  int bank_function = 1;
  long first_block = 0;
  long last_block = 0;
  int queue_depth = 8;
  int fifo_depth = 16;
  int pipeline_depth = 30;
  int llr_entries = 16;
  int bank_latency = 7;
  long read_lead = 0;
  bool soft_bit_scheme = false;
  int reads_per_cycle = 2;
  int taps = 4;
  int64_t link_offset = 137;
};

int bits_per_subcarrier(int modulation) { return modulation == 0 ? 1 : modulation == 1 ? 2 : 4; }

int64_t power_mod(int64_t base, int64_t exponent, int64_t modulus) {
  int64_t result = 1 % modulus;
  base %= modulus;
  while (exponent > 0) {
    if (exponent & 1) result = result * base % modulus;
    base = base * base % modulus;
    exponent >>= 1;
  }
  return result;
}

// subcarrier map per symbol phase
struct SubcarrierMap {
  int pilot[2][kUsed];
  int data[2][kUsed];
  int needed_pilot[2][kData];

  explicit SubcarrierMap(int taps) {
    int high = -((taps - 1) / 2) + taps - 1;
    for (int phase = 0; phase < 2; ++phase) {
      std::vector<int> kind(kUsed, 0);
      for (int m : kContinual) kind[m] = -1;
      for (int m = 0; m < kUsed; ++m) pilot[phase][m] = -1;
      for (int p = 0; p < kPilots; ++p) {
        int m = p < 192 ? 8 * p + 1 + 4 * phase : 8 * p + 3 + 4 * phase;
        kind[m] = 1;
        pilot[phase][m] = p;
      }
      int count = 0;
      for (int m = 0; m < kUsed; ++m) {
        data[phase][m] = -1;
        if (kind[m] != 0) continue;
        int half = m > 1537 ? 1 : 0;
        int u = m - (half ? 1539 : 1);
        int k = u >= 0 ? u / 4 : -((-u + 3) / 4);
        int index = std::min(std::max(k + high, 0), kPilots - 1);
        needed_pilot[phase][count] = 192 * half + index / 2;
        data[phase][m] = count++;
      }
      if (count != kData) {
        std::fprintf(stderr, "data subcarrier count %d\n", count);
        std::exit(2);
      }
    }
  }
};

// statistics of one block pair (n, n+1), counted from the start of block n's read
struct PairStats {
  int fifo_max = 0;
  int queue_max = 0;
  int buffer_max = 0;
  long stall_max = 0;
  long stall_cycles = 0;
  long conflicts = 0;
  long freed_waits = 0;
  long llr_gap_cycles = 0;
  long llr_gap_max = 0;
  long stale_reads = 0;
  long early_overwrites = 0;
  long fifo_overflows = 0;
  long reads = 0;
};

struct Beat {
  long block;
  int index;
  int count;
};

// per-block state on a ring of recent blocks
struct BlockState {
  long block = -1;
  long issued = 0;
  long freed = 0;
  bool read_started = false;
  bool read_done = false;
};

class BlockRing {
 public:
  BlockState& at(long block) {
    BlockState& state = ring_[block & 31];
    if (state.block != block) state = BlockState{block};
    return state;
  }

 private:
  BlockState ring_[32];
};

// LLR buffer behind the bank read latency, drained two soft bits a cycle
class LlrBuffer {
 public:
  LlrBuffer(int capacity_soft_bits, int soft_bits_per_entry)
      : capacity_(capacity_soft_bits), per_entry_(soft_bits_per_entry) {}

  bool has_room() const { return soft_bits_ + static_cast<int>(flight_.size()) * per_entry_ + per_entry_ <= capacity_; }

  void launch(int64_t arrival) { flight_.push_back(arrival); }

  // returns true when a pair was sent in this cycle
  bool step(int64_t cycle) {
    while (!flight_.empty() && flight_.front() <= cycle) {
      flight_.pop_front();
      soft_bits_ += per_entry_;
    }
    if (soft_bits_ < 2) return false;
    soft_bits_ -= 2;
    return true;
  }

 private:
  int capacity_;
  int per_entry_;
  int soft_bits_ = 0;
  std::deque<int64_t> flight_;
};

class Deinterleaver {
 public:
  virtual ~Deinterleaver() = default;
  virtual bool can_accept(const Beat& beat) const = 0;
  virtual void accept(const Beat& beat) = 0;
  virtual void begin_cycle() = 0;
  virtual void step(int64_t cycle, PairStats& stats) = 0;
  virtual int queue_size() const = 0;
  long read_block() const { return current_read_; }
  long blocks_sent() const { return blocks_sent_; }

 protected:
  // count LLR port pairs and gaps inside a block
  void count_output(bool sent, PairStats& stats) {
    if (sent) {
      pairs_sent_ += 1;
      if (gap_length_ > 0) stats.llr_gap_max = std::max(stats.llr_gap_max, gap_length_);
      gap_length_ = 0;
      if (pairs_sent_ % kBlockPairs == 0) blocks_sent_ += 1;
    } else if (pairs_sent_ % kBlockPairs != 0) {
      stats.llr_gap_cycles += 1;
      gap_length_ += 1;
    }
  }

  long current_read_ = -1;
  long pairs_sent_ = 0;
  long blocks_sent_ = 0;
  long gap_length_ = 0;
};

// tile storage: masked lane writes, head areas, body in place with stride 96^n mod 8447
class TileDeinterleaver : public Deinterleaver {
 public:
  TileDeinterleaver(const Options& options, long first_block)
      : options_(options),
        first_block_(first_block),
        next_read_(first_block),
        tags_(static_cast<size_t>(kWords) * 4, -1),
        llr_(options.llr_entries * 4, 4) {}

  bool can_accept(const Beat& beat) const override {
    if (gathered_ + beat.count < 4) return true;
    return static_cast<int>(queue_.size()) < options_.queue_depth;
  }

  void accept(const Beat& beat) override {
    if (gathered_ == 0) {
      lane_block_ = beat.block;
      lane_index_ = beat.index;
    }
    gathered_ += beat.count;
    if (gathered_ < 4) return;
    gathered_ = 0;
    queue_.push_back(make_write(lane_block_, lane_index_));
  }

  int queue_size() const override { return static_cast<int>(queue_.size()); }

  // start the next block's read once its writes have issued
  void begin_cycle() override {
    if (reading_) return;
    BlockState& next = blocks_.at(next_read_);
    if (next.issued >= kLaneWrites - options_.read_lead && next.issued > 0) {
      reading_ = true;
      read_row_ = 0;
      read_column_tile_ = 0;
      next.read_started = true;
      next.freed = 0;
      current_read_ = next_read_;
      read_stride_ = power_mod(96, next_read_ + 1, kBodyModulus);
    }
  }

  void step(int64_t cycle, PairStats& stats) override {

    // issue the oldest write when the freed rule allows it
    int write_bank = -1;
    if (!queue_.empty()) {
      const Write& write = queue_.front();
      if (write.body_index < 0 || body_allowed(write.block, write.body_index)) {
        write_bank = bank_of(write.word);
        tags_[static_cast<size_t>(write.word) * 4 + write.lane] = write.tag;
        blocks_.at(write.block).issued += 1;
        queue_.pop_front();
      } else {
        stats.freed_waits += 1;
      }
    }

    // issue a read in a cycle the write leaves free
    if (reading_ && llr_.has_room()) {
      int row = read_row_;
      int column_tile = read_column_tile_;
      int tile_row = row >> 2;
      int word = read_word(current_read_, tile_row, column_tile);
      if (bank_of(word) == write_bank) {
        stats.conflicts += 1;
      } else {
        check_read(current_read_, word, tile_row, column_tile, stats);
        BlockState& state = blocks_.at(current_read_);
        if ((row & 3) == 3 && column_tile >= 2) state.freed = 88L * tile_row + (column_tile - 2) + 1;
        llr_.launch(cycle + options_.bank_latency);
        stats.reads += 1;
        if (++read_column_tile_ == 90) {
          read_column_tile_ = 0;
          read_row_ += 1;
        }
        if (read_row_ == 384) {
          reading_ = false;
          state.read_done = true;
          state.freed = kBodyModulus + 1;
          next_read_ += 1;
        }
      }
    }

    count_output(llr_.step(cycle), stats);
  }

 private:
  struct Write {
    long block;
    int word;
    int lane;
    int body_index;
    int64_t tag;
  };

  static int64_t tag_of(long block, int tile_row, int column) {
    return (static_cast<int64_t>(block) * 96 + tile_row) * 360 + column;
  }

  static int head_word(long block, int column_tile, int tile_row) {
    return kHeadBase + 192 * static_cast<int>(block % 2) + 96 * column_tile + tile_row;
  }

  Write make_write(long block, int index) {
    if (block != write_block_) {
      write_block_ = block;
      write_stride_ = power_mod(96, block, kBodyModulus);
    }
    int row = index % 384;
    int column = index / 384;
    int tile_row = row / 4;
    int column_tile = column / 4;
    Write write{block, 0, column % 4, -1, tag_of(block, tile_row, column)};
    if (column_tile < 2) {
      write.word = head_word(block, column_tile, tile_row);
    } else {
      int body = 96 * (column_tile - 2) + tile_row;
      write.body_index = body;
      write.word = body == kBodyModulus ? kBodyModulus : static_cast<int>(body * write_stride_ % kBodyModulus);
    }
    return write;
  }

  int read_word(long block, int tile_row, int column_tile) const {
    if (column_tile < 2) return head_word(block, column_tile, tile_row);
    int v = 88 * tile_row + column_tile - 2;
    if (v == kBodyModulus) return kBodyModulus;
    return static_cast<int>(v * read_stride_ % kBodyModulus);
  }

  int bank_of(int word) const {
    int shift = options_.bank_function == 0 ? 0 : (word / 5) % 5;
    return (word % 5 + shift) % 5;
  }

  bool body_allowed(long block, int body_index) {
    if (block == first_block_) return true;
    BlockState& previous = blocks_.at(block - 1);
    if (previous.read_done) return true;
    if (!previous.read_started) return false;
    return body_index < previous.freed;
  }

  void check_read(long block, int word, int tile_row, int column_tile, PairStats& stats) const {
    for (int lane = 0; lane < 4; ++lane) {
      int64_t expected = tag_of(block, tile_row, 4 * column_tile + lane);
      int64_t found = tags_[static_cast<size_t>(word) * 4 + lane];
      if (found == expected) continue;
      if (found > expected)
        stats.early_overwrites += 1;
      else
        stats.stale_reads += 1;
    }
  }

  const Options& options_;
  long first_block_;
  long next_read_;
  std::vector<int64_t> tags_;
  std::deque<Write> queue_;
  BlockRing blocks_;
  LlrBuffer llr_;
  int gathered_ = 0;
  long lane_block_ = 0;
  int lane_index_ = 0;
  long write_block_ = -1;
  int64_t write_stride_ = 1;
  int64_t read_stride_ = 1;
  bool reading_ = false;
  int read_row_ = 0;
  int read_column_tile_ = 0;
};

// soft-bit-wide storage in place with stride 384^n mod 138239 and bank = word mod 5
class SoftBitDeinterleaver : public Deinterleaver {
 public:
  SoftBitDeinterleaver(const Options& options, long first_block)
      : options_(options),
        first_block_(first_block),
        next_read_(first_block),
        tags_(kBlockSoftBits, -1),
        llr_(options.llr_entries * 4, 1) {}

  bool can_accept(const Beat& beat) const override {
    return static_cast<int>(queue_.size()) + beat.count <= options_.queue_depth;
  }

  void accept(const Beat& beat) override {
    if (beat.block != write_block_) {
      write_block_ = beat.block;
      write_stride_ = power_mod(384, beat.block, kSoftModulus);
    }
    for (int offset = 0; offset < beat.count; ++offset) {
      int index = beat.index + offset;
      int word = index == kSoftModulus ? kSoftModulus : static_cast<int>(index * write_stride_ % kSoftModulus);
      queue_.push_back(Write{beat.block, index, word});
    }
  }

  int queue_size() const override { return static_cast<int>(queue_.size()); }

  void begin_cycle() override {
    if (reading_) return;
    BlockState& next = blocks_.at(next_read_);
    if (next.issued >= kBlockSoftBits - options_.read_lead && next.issued > 0) {
      reading_ = true;
      read_position_ = 0;
      next.read_started = true;
      next.freed = 0;
      current_read_ = next_read_;
      read_stride_ = power_mod(384, next_read_ + 1, kSoftModulus);
    }
  }

  void step(int64_t cycle, PairStats& stats) override {

    // issue writes in order, one per free bank
    bool busy[5] = {false, false, false, false, false};
    while (!queue_.empty()) {
      const Write& write = queue_.front();
      int bank = write.word % 5;
      if (busy[bank]) break;
      if (!body_allowed(write.block, write.index)) {
        stats.freed_waits += 1;
        break;
      }
      busy[bank] = true;
      tags_[write.word] = static_cast<int64_t>(write.block) * kBlockSoftBits + write.index;
      blocks_.at(write.block).issued += 1;
      queue_.pop_front();
    }

    // issue reads in order in the banks left free
    for (int issued = 0; reading_ && issued < options_.reads_per_cycle && llr_.has_room(); ++issued) {
      int word = read_position_ == kSoftModulus ? kSoftModulus
                                                : static_cast<int>(read_position_ * read_stride_ % kSoftModulus);
      int bank = word % 5;
      if (busy[bank]) {
        stats.conflicts += 1;
        break;
      }
      busy[bank] = true;
      int row = read_position_ / 360;
      int column = read_position_ % 360;
      int64_t expected = static_cast<int64_t>(current_read_) * kBlockSoftBits + column * 384 + row;
      if (tags_[word] > expected) stats.early_overwrites += 1;
      if (tags_[word] < expected) stats.stale_reads += 1;
      BlockState& state = blocks_.at(current_read_);
      state.freed = read_position_ + 1;
      llr_.launch(cycle + options_.bank_latency);
      stats.reads += 1;
      read_position_ += 1;
      if (read_position_ == kBlockSoftBits) {
        reading_ = false;
        state.read_done = true;
        state.freed = kBlockSoftBits + 1;
        next_read_ += 1;
      }
    }

    count_output(llr_.step(cycle), stats);
  }

 private:
  struct Write {
    long block;
    int index;
    int word;
  };

  bool body_allowed(long block, int index) {
    if (block == first_block_) return true;
    BlockState& previous = blocks_.at(block - 1);
    if (previous.read_done) return true;
    if (!previous.read_started) return false;
    return index < previous.freed;
  }

  const Options& options_;
  long first_block_;
  long next_read_;
  std::vector<int64_t> tags_;
  std::deque<Write> queue_;
  BlockRing blocks_;
  LlrBuffer llr_;
  long write_block_ = -1;
  int64_t write_stride_ = 1;
  int64_t read_stride_ = 1;
  bool reading_ = false;
  int read_position_ = 0;
};

// elastic pipeline from the symbol buffer to the demapper output
struct PipelineItem {
  int64_t entered;
  bool dropped;
  Beat beat;
};

class Pipeline {
 public:
  explicit Pipeline(int depth) : depth_(depth), items_(depth + 1) {}
  int size() const { return count_; }
  bool full() const { return count_ == depth_; }
  const PipelineItem* head(int64_t cycle) const {
    if (count_ == 0) return nullptr;
    const PipelineItem& item = items_[first_];
    return item.entered + depth_ <= cycle ? &item : nullptr;
  }
  void pop() {
    first_ = (first_ + 1) % items_.size();
    count_ -= 1;
  }
  void push(const PipelineItem& item) {
    items_[(first_ + count_) % items_.size()] = item;
    count_ += 1;
  }

 private:
  int depth_;
  std::vector<PipelineItem> items_;
  size_t first_ = 0;
  int count_ = 0;
};

int parse_int(const char* text) { return static_cast<int>(std::strtol(text, nullptr, 10)); }

void usage() {
  std::fprintf(stderr,
               "usage: dint_schedule --modulation 0|1|2 --bank-function 0|1 --first N --last N\n"
               "  [--queue D] [--fifo D] [--pipeline D] [--llr-entries D] [--latency L]\n"
               "  [--read-lead L] [--soft-bit] [--reads-per-cycle R] [--taps T]\n");
  std::exit(2);
}

Options parse(int argc, char** argv) {
  Options options;
  for (int i = 1; i < argc; ++i) {
    std::string name = argv[i];
    auto value = [&]() -> const char* {
      if (i + 1 >= argc) usage();
      return argv[++i];
    };
    if (name == "--modulation") options.modulation = parse_int(value());
    else if (name == "--bank-function") options.bank_function = parse_int(value());
    else if (name == "--first") options.first_block = std::strtol(value(), nullptr, 10);
    else if (name == "--last") options.last_block = std::strtol(value(), nullptr, 10);
    else if (name == "--queue") options.queue_depth = parse_int(value());
    else if (name == "--fifo") options.fifo_depth = parse_int(value());
    else if (name == "--pipeline") options.pipeline_depth = parse_int(value());
    else if (name == "--llr-entries") options.llr_entries = parse_int(value());
    else if (name == "--latency") options.bank_latency = parse_int(value());
    else if (name == "--read-lead") options.read_lead = std::strtol(value(), nullptr, 10);
    else if (name == "--soft-bit") options.soft_bit_scheme = true;
    else if (name == "--reads-per-cycle") options.reads_per_cycle = parse_int(value());
    else if (name == "--taps") options.taps = parse_int(value());
    else usage();
  }
  if (options.modulation < 0 || options.modulation > 2 || options.last_block < options.first_block) usage();
  return options;
}

}  // namespace

int main(int argc, char** argv) {
  Options options = parse(argc, argv);
  SubcarrierMap map(options.taps);
  int bits = bits_per_subcarrier(options.modulation);
  long blocks_per_slot = bits;

  // start at the slot that holds the block before the first reported one
  long warm_block = std::max(0L, options.first_block - 1);
  long first_slot = warm_block / blocks_per_slot;
  long sim_first_block = first_slot * blocks_per_slot;
  Deinterleaver* deinterleaver = nullptr;
  if (options.soft_bit_scheme)
    deinterleaver = new SoftBitDeinterleaver(options, sim_first_block);
  else
    deinterleaver = new TileDeinterleaver(options, sim_first_block);

  long pair_count = options.last_block - options.first_block + 1;
  std::vector<PairStats> pairs(pair_count);
  PairStats discard;

  // link side: one word a link cycle, entries pushed after a header or a fourth pair word
  int64_t link_time = options.link_offset;
  int link_word_in_symbol = -1;
  long pushed = 0;
  long link_seen_pops[2] = {0, 0};
  long fifo_overflows = 0;

  // sorter position in the entry stream
  long popped = 0;
  long core_seen_pushes[2] = {0, 0};
  long pop_symbol = first_slot * kSlotSymbols;
  long pop_slot = first_slot;
  int pop_symbol_number = 0;
  int pop_position = 0;

  // symbol buffer, grid arrival times and the elastic pipeline
  long buffer_written = 0;
  long buffer_read = 0;
  std::vector<long> buffer_symbol(kBufferWords);
  std::vector<long> buffer_slot(kBufferWords);
  std::vector<int> buffer_symbol_number(kBufferWords);
  std::vector<int> buffer_data(kBufferWords);
  int buffer_write_index = 0;
  int buffer_read_index = 0;
  std::vector<int64_t> grid_ready(static_cast<size_t>(8) * kPilots, kNever);
  std::vector<long> grid_symbol(8, -1);
  Pipeline pipeline(options.pipeline_depth);

  long stall_run = 0;
  long stall_run_max_global = 0;
  int fifo_max_global = 0;
  int queue_max_global = 0;
  int buffer_max_global = 0;
  long stale_global = 0;
  long overwrite_global = 0;
  long conflicts_global = 0;
  long last_progress_block = -1;
  int64_t last_progress_cycle = 0;
  int64_t cycle = 0;
  for (cycle = 1;; ++cycle) {
    int64_t now = cycle * kCorePeriod;
    deinterleaver->begin_cycle();
    long read_block = deinterleaver->read_block();
    PairStats& stats = (read_block >= options.first_block && read_block <= options.last_block)
                           ? pairs[read_block - options.first_block]
                           : discard;

    // link edges before this core edge, checked against the synchronized read pointer
    while (link_time < now) {
      long seen = link_seen_pops[1];
      link_seen_pops[1] = link_seen_pops[0];
      link_seen_pops[0] = popped;
      if (link_word_in_symbol >= 0 && (link_word_in_symbol == 0 || link_word_in_symbol % 4 == 0)) {
        int occupancy = static_cast<int>(pushed - seen);
        if (occupancy >= options.fifo_depth) {
          fifo_overflows += 1;
          stats.fifo_overflows += 1;
        }
        pushed += 1;
        stats.fifo_max = std::max(stats.fifo_max, occupancy + 1);
        fifo_max_global = std::max(fifo_max_global, occupancy + 1);
      }
      if (++link_word_in_symbol == kSymbolWords) link_word_in_symbol = 0;
      link_time += kLinkPeriod;
    }
    long visible_entries = core_seen_pushes[1];
    core_seen_pushes[1] = core_seen_pushes[0];
    core_seen_pushes[0] = pushed;

    // deinterleaver input, decided on the queue as it stands at the start of the cycle
    const PipelineItem* head = pipeline.head(cycle);
    bool take_beat = false;
    Beat beat{0, 0, 0};
    if (head != nullptr) {
      if (head->dropped) {
        pipeline.pop();
        stall_run = 0;
      } else if (deinterleaver->can_accept(head->beat)) {
        beat = head->beat;
        take_beat = true;
        pipeline.pop();
        stall_run = 0;
      } else {
        stall_run += 1;
        stats.stall_cycles += 1;
        stats.stall_max = std::max(stats.stall_max, stall_run);
        stall_run_max_global = std::max(stall_run_max_global, stall_run);
      }
    }

    // sorter: pop one entry when the symbol buffer has room
    int write_bank = -1;
    if (popped < visible_entries) {
      int symbol_number = pop_symbol_number;
      int phase = symbol_number & 1;
      int data_index = pop_position > 0 ? map.data[phase][pop_position - 1] : -1;
      if (data_index < 0 || buffer_written - buffer_read < kBufferWords) {
        popped += 1;
        if (pop_position == 0) {
          int ring = static_cast<int>(pop_symbol & 7);
          grid_symbol[ring] = pop_symbol;
          std::fill(grid_ready.begin() + ring * kPilots, grid_ready.begin() + (ring + 1) * kPilots, kNever);
        } else {
          int pilot = map.pilot[phase][pop_position - 1];
          if (pilot >= 0 && symbol_number != 0) {
            int ring = static_cast<int>((pop_symbol - 1) & 7);
            if (grid_symbol[ring] == pop_symbol - 1) grid_ready[ring * kPilots + pilot] = cycle + kEstimatorLatency;
          }
          if (data_index >= 0) {
            int slot_index = buffer_write_index;
            write_bank = slot_index % 3;
            buffer_symbol[slot_index] = pop_symbol;
            buffer_slot[slot_index] = pop_slot;
            buffer_symbol_number[slot_index] = symbol_number;
            buffer_data[slot_index] = data_index;
            buffer_written += 1;
            if (++buffer_write_index == kBufferWords) buffer_write_index = 0;
          }

          // symbol 52 sends its own grid in a read pass after its last pair
          if (symbol_number == kSlotSymbols - 1 && pop_position == kUsed) {
            int ring = static_cast<int>(pop_symbol & 7);
            for (int p = 0; p < kPilots; ++p) grid_ready[ring * kPilots + p] = cycle + 1 + p + kEstimatorLatency;
          }
        }
        if (++pop_position == kUsed + 1) {
          pop_position = 0;
          pop_symbol += 1;
          if (++pop_symbol_number == kSlotSymbols) {
            pop_symbol_number = 0;
            pop_slot += 1;
          }
        }
      }
    }
    int buffer_occupancy = static_cast<int>(buffer_written - buffer_read);
    stats.buffer_max = std::max(stats.buffer_max, buffer_occupancy);
    buffer_max_global = std::max(buffer_max_global, buffer_occupancy);

    // interpolator: read the next word once its grid points have arrived; a write to the same bank goes first
    bool pipeline_room = !pipeline.full() || (head != nullptr && (head->dropped || take_beat));
    if (buffer_read < buffer_written - (write_bank >= 0 ? 1 : 0) && pipeline_room) {
      int slot_index = buffer_read_index;
      long symbol = buffer_symbol[slot_index];
      int data_index = buffer_data[slot_index];
      int symbol_number = buffer_symbol_number[slot_index];
      int ring = static_cast<int>(symbol & 7);
      int needed = map.needed_pilot[symbol_number & 1][data_index];
      if (grid_symbol[ring] == symbol && grid_ready[ring * kPilots + needed] <= cycle &&
          slot_index % 3 != write_bank) {
        long slot_data = static_cast<long>(symbol_number) * kData + data_index;
        PipelineItem item{cycle, slot_data >= kSlotDataLimit, Beat{0, 0, bits}};
        if (!item.dropped) {
          long soft_index = slot_data * bits;
          item.beat.block = buffer_slot[slot_index] * blocks_per_slot + soft_index / kBlockSoftBits;
          item.beat.index = static_cast<int>(soft_index % kBlockSoftBits);
        }
        pipeline.push(item);
        buffer_read += 1;
        if (++buffer_read_index == kBufferWords) buffer_read_index = 0;
      }
    }

    // write queue, reads and LLR port, then the accepted beat joins the queue
    deinterleaver->step(cycle, stats);
    if (take_beat) deinterleaver->accept(beat);
    int queue = deinterleaver->queue_size();
    stats.queue_max = std::max(stats.queue_max, queue);
    queue_max_global = std::max(queue_max_global, queue);

    // stop when the last reported block has been sent
    long done = deinterleaver->blocks_sent();
    if (done != last_progress_block) {
      last_progress_block = done;
      last_progress_cycle = cycle;
    }
    if (sim_first_block + done > options.last_block) break;
    if (cycle - last_progress_cycle > 4000000) {
      std::printf("deadlock cycle %lld blocks_sent %ld\n", static_cast<long long>(cycle), done);
      return 1;
    }
  }

  // report every pair, then the totals
  for (long i = 0; i < pair_count; ++i) {
    const PairStats& s = pairs[i];
    long block = options.first_block + i;
    int64_t stride = options.soft_bit_scheme ? power_mod(384, block + 1, kSoftModulus) : power_mod(96, block, kBodyModulus);
    stale_global += s.stale_reads;
    overwrite_global += s.early_overwrites;
    conflicts_global += s.conflicts;
    std::printf(
        "pair %ld stride %lld fifo_max %d queue_max %d buffer_max %d stall_max %ld stall_cycles %ld "
        "conflicts %ld freed_waits %ld llr_gap_cycles %ld llr_gap_max %ld stale %ld overwritten %ld "
        "fifo_overflows %ld reads %ld\n",
        block, static_cast<long long>(stride), s.fifo_max, s.queue_max, s.buffer_max, s.stall_max, s.stall_cycles,
        s.conflicts, s.freed_waits, s.llr_gap_cycles, s.llr_gap_max, s.stale_reads, s.early_overwrites,
        s.fifo_overflows, s.reads);
  }
  std::printf(
      "total modulation %d bank_function %d scheme %s queue_depth %d read_lead %ld first %ld last %ld cycles %lld "
      "fifo_max %d queue_max %d buffer_max %d stall_max %ld conflicts %ld stale %ld overwritten %ld "
      "fifo_overflows %ld\n",
      options.modulation, options.bank_function, options.soft_bit_scheme ? "soft_bit" : "tile", options.queue_depth,
      options.read_lead, options.first_block, options.last_block, static_cast<long long>(cycle), fifo_max_global,
      queue_max_global, buffer_max_global, stall_run_max_global, conflicts_global, stale_global, overwrite_global,
      fifo_overflows);
  delete deinterleaver;
  return 0;
}
