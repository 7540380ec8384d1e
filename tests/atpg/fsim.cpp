// stuck-at fault simulation and test generation on the capture view written by model.py

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <map>
#include <mutex>
#include <random>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

using std::string;
using std::vector;
typedef uint64_t Word;

enum Frame { CAPTURE = 0, SHIFT = 1, RESET = 2 };
static const char *frame_names[] = {"capture", "shift", "reset"};

static void fail(const string &message) {
  fprintf(stderr, "FSIM FAIL: %s\n", message.c_str());
  exit(1);
}

// dual-rail value of 64 patterns: a bit set in one or zero, neither for unknown
struct Value {
  Word one, zero;
};
static const Value known_zero = {0, ~0ull};
static const Value known_one = {~0ull, 0};
static const Value unknown = {0, 0};

static inline Value v_not(Value a) { return {a.zero, a.one}; }
static inline Value v_and(Value a, Value b) { return {a.one & b.one, a.zero | b.zero}; }
static inline Value v_or(Value a, Value b) { return {a.one | b.one, a.zero & b.zero}; }
static inline Value v_xor(Value a, Value b) {
  return {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
}
static inline Value v_mux(Value select, Value low, Value high) {
  return {(select.one & high.one) | (select.zero & low.one) | (high.one & low.one),
          (select.one & high.zero) | (select.zero & low.zero) | (high.zero & low.zero)};
}
static inline bool v_same(Value a, Value b) { return a.one == b.one && a.zero == b.zero; }
static inline Word v_differ(Value good, Value bad) { return (good.one & bad.zero) | (good.zero & bad.one); }
// a known good value against an unknown faulty one: the fault may or may not show on the tester
static inline Word v_possible(Value good, Value bad) { return (good.one | good.zero) & ~(bad.one | bad.zero); }

enum Op : uint8_t { PUSH, CONST0, CONST1, NOT, AND, OR, XOR };
struct Step {
  Op op;
  uint8_t input;
};
struct Type {
  string name;
  int width;
  vector<Step> code;
  vector<uint8_t> table;  // output for each input combination, bit i of the index is input i
};

struct Gate {
  int type, output;
  vector<int> inputs;
};

enum Pin { PIN_D, PIN_SCD, PIN_SCE, PIN_RESET, PIN_ENABLE, PIN_Q };
struct Flop {
  int chain, position, q;
  int pins[5];  // D, SCD, SCE, RESET_B, enable (or -1)
  bool observe[3];
};

struct Source {
  int net;
  char values[3];
  string name;
};

struct Observed {
  int net;
  bool scan;
  string name;
};

struct Check {
  int net, value;
};

enum SiteKind { STEM, BRANCH, FLOP_PIN, CHECK };
struct Fault {
  int id;
  SiteKind kind;
  int a, b;  // net; gate and input; flop and pin; check
  int value;
};

struct Load {
  int kind, index;  // 0 gate input, 1 flop pin, 2 observed, 3 check
  int pin;
};

struct Model {
  string netlists;
  int nets = 0;
  vector<Type> types;
  vector<Gate> gates;
  vector<Source> sources;
  vector<Flop> flops;
  vector<Observed> observed;
  vector<Check> checks;
  vector<Fault> faults;
  int fault_total = 0;
  vector<int> driver;  // gate driving a net, or -1
  vector<int> flop_of_q;
  vector<int> level;
  vector<int> order;  // gates by level
  vector<vector<Load>> loads;
  int levels = 0;
  vector<int> pattern_sources;  // sources set by the pattern (scan inputs)
  int chains = 0;
  vector<vector<int>> chain_flops;
  vector<int> follows;  // for a falling-edge flop at a chain's end, the flop ahead of it, else -1
};

static Value eval_type(const Type &type, const Value *inputs) {
  Value stack[16];
  int top = 0;
  for (const Step &step : type.code) {
    switch (step.op) {
      case PUSH: stack[top++] = inputs[step.input]; break;
      case CONST0: stack[top++] = known_zero; break;
      case CONST1: stack[top++] = known_one; break;
      case NOT: stack[top - 1] = v_not(stack[top - 1]); break;
      case AND: top--; stack[top - 1] = v_and(stack[top - 1], stack[top]); break;
      case OR: top--; stack[top - 1] = v_or(stack[top - 1], stack[top]); break;
      case XOR: top--; stack[top - 1] = v_xor(stack[top - 1], stack[top]); break;
    }
  }
  return stack[0];
}

static Model read_model(const string &path) {
  std::ifstream in(path);
  if (!in) fail("cannot read " + path);
  Model model;
  string line, word;
  std::map<string, int> fault_seen;
  bool ended = false;
  while (std::getline(in, line)) {
    std::istringstream words(line);
    if (!(words >> word)) continue;
    if (word == "netlists") {
      words >> model.netlists;
    } else if (word == "nets") {
      words >> model.nets;
    } else if (word == "type") {
      Type type;
      int id;
      words >> id >> type.name >> type.width;
      string token;
      while (words >> token) {
        Step step{PUSH, 0};
        if (token[0] == 'i') step = {PUSH, (uint8_t)std::stoi(token.substr(1))};
        else if (token == "c0") step.op = CONST0;
        else if (token == "c1") step.op = CONST1;
        else if (token == "!") step.op = NOT;
        else if (token == "&") step.op = AND;
        else if (token == "|") step.op = OR;
        else if (token == "^") step.op = XOR;
        else fail("type " + type.name + ": token " + token);
        type.code.push_back(step);
      }
      if (id != (int)model.types.size()) fail("types out of order");
      if (type.width > 6) fail("type " + type.name + " has more than 6 inputs");
      vector<Value> inputs(type.width);
      for (int index = 0; index < (1 << type.width); index++) {
        for (int bit = 0; bit < type.width; bit++) inputs[bit] = (index >> bit) & 1 ? known_one : known_zero;
        type.table.push_back(eval_type(type, inputs.data()).one & 1);
      }
      model.types.push_back(type);
    } else if (word == "gate") {
      Gate gate;
      words >> gate.type >> gate.output;
      int net;
      while (words >> net) gate.inputs.push_back(net);
      if (gate.type < 0 || gate.type >= (int)model.types.size() ||
          (int)gate.inputs.size() != model.types[gate.type].width)
        fail("gate line: " + line);
      model.gates.push_back(gate);
    } else if (word == "source") {
      Source source;
      string values;
      words >> source.net >> values >> source.name;
      if (values.size() != 3) fail("source line: " + line);
      for (int frame = 0; frame < 3; frame++) source.values[frame] = values[frame];
      model.sources.push_back(source);
    } else if (word == "flop") {
      Flop flop;
      string observe;
      words >> flop.chain >> flop.q;
      for (int pin = 0; pin < 5; pin++) words >> flop.pins[pin];
      words >> observe;
      if (observe.size() != 3) fail("flop line: " + line);
      for (int frame = 0; frame < 3; frame++) flop.observe[frame] = observe[frame] == '1';
      model.flops.push_back(flop);
    } else if (word == "observe") {
      Observed observed;
      int scan;
      words >> observed.net >> scan >> observed.name;
      observed.scan = scan == 1;
      model.observed.push_back(observed);
    } else if (word == "check") {
      Check check;
      words >> check.net >> check.value;
      model.checks.push_back(check);
    } else if (word == "fault") {
      Fault fault;
      string kind;
      words >> fault.id >> kind;
      fault.b = 0;
      if (kind == "stem") {
        fault.kind = STEM;
        words >> fault.a;
      } else if (kind == "branch") {
        fault.kind = BRANCH;
        words >> fault.a >> fault.b;
      } else if (kind == "flop") {
        fault.kind = FLOP_PIN;
        words >> fault.a >> fault.b;
      } else if (kind == "check") {
        fault.kind = CHECK;
        words >> fault.a;
      } else {
        fail("fault line: " + line);
      }
      words >> fault.value;
      if (words.fail()) fail("fault line: " + line);
      model.faults.push_back(fault);
    } else if (word == "faults") {
      words >> model.fault_total;
    } else if (word == "end") {
      ended = true;
    } else {
      fail("line not understood: " + line);
    }
  }
  if (!ended) fail(path + " has no end line");
  return model;
}

static void prepare(Model &model) {
  int nets = model.nets;
  model.driver.assign(nets, -1);
  model.flop_of_q.assign(nets, -1);
  model.loads.assign(nets, {});
  vector<char> sourced(nets, 0);
  for (size_t gate = 0; gate < model.gates.size(); gate++) {
    int output = model.gates[gate].output;
    if (model.driver[output] >= 0) fail("net " + std::to_string(output) + " has two drivers");
    model.driver[output] = gate;
    for (size_t input = 0; input < model.gates[gate].inputs.size(); input++)
      model.loads[model.gates[gate].inputs[input]].push_back({0, (int)gate, (int)input});
  }
  for (size_t flop = 0; flop < model.flops.size(); flop++) {
    Flop &record = model.flops[flop];
    if (model.driver[record.q] >= 0 || model.flop_of_q[record.q] >= 0) fail("flop output driven twice");
    model.flop_of_q[record.q] = flop;
    for (int pin = 0; pin < 5; pin++)
      if (record.pins[pin] >= 0) model.loads[record.pins[pin]].push_back({1, (int)flop, pin});
    if (record.chain >= model.chains) {
      model.chains = record.chain + 1;
      model.chain_flops.resize(model.chains);
    }
    record.position = model.chain_flops[record.chain].size();
    model.chain_flops[record.chain].push_back(flop);
  }
  // The falling-edge flop at the end of a chain takes the flop ahead of it on the falling edge of the last
  // shift pulse, so a load gives both the same value. The model marks it as observed in no frame.
  model.follows.assign(model.flops.size(), -1);
  for (size_t flop = 1; flop < model.flops.size(); flop++) {
    const Flop &record = model.flops[flop];
    if (!record.observe[0] && !record.observe[1] && !record.observe[2] &&
        model.flops[flop - 1].chain == record.chain)
      model.follows[flop] = (int)flop - 1;
  }
  for (size_t index = 0; index < model.observed.size(); index++)
    model.loads[model.observed[index].net].push_back({2, (int)index, 0});
  for (size_t index = 0; index < model.checks.size(); index++)
    model.loads[model.checks[index].net].push_back({3, (int)index, 0});
  for (size_t index = 0; index < model.sources.size(); index++) {
    const Source &source = model.sources[index];
    if (model.driver[source.net] >= 0 || model.flop_of_q[source.net] >= 0) fail("source " + source.name + " is driven");
    sourced[source.net] = 1;
    for (int frame = 0; frame < 3; frame++)
      if (source.values[frame] == 'P') {
        model.pattern_sources.push_back(index);
        break;
      }
  }

  // levels; undriven nets are unknown sources at level 0
  model.level.assign(nets, -1);
  vector<int> pending(model.gates.size());
  vector<int> ready;
  for (int net = 0; net < nets; net++)
    if (model.driver[net] < 0) model.level[net] = 0;
  for (size_t gate = 0; gate < model.gates.size(); gate++) {
    int count = 0;
    for (int input : model.gates[gate].inputs)
      if (model.driver[input] >= 0) count++;
    pending[gate] = count;
    if (count == 0) ready.push_back(gate);
  }
  while (!ready.empty()) {
    int gate = ready.back();
    ready.pop_back();
    int level = 0;
    for (int input : model.gates[gate].inputs) level = std::max(level, model.level[input]);
    int output = model.gates[gate].output;
    model.level[output] = level + 1;
    model.levels = std::max(model.levels, level + 2);
    model.order.push_back(gate);
    for (const Load &load : model.loads[output])
      if (load.kind == 0 && --pending[load.index] == 0) ready.push_back(load.index);
  }
  if (model.order.size() != model.gates.size())
    fail(std::to_string(model.gates.size() - model.order.size()) + " gates on combinational loops");
  std::stable_sort(model.order.begin(), model.order.end(), [&](int a, int b) {
    return model.level[model.gates[a].output] < model.level[model.gates[b].output];
  });
}

// patterns: flop loads and scan input values, 64 to a block, one frame kind per block
struct Pattern {
  int frame;
  vector<uint8_t> load;     // per flop
  vector<uint8_t> inputs;   // per pattern source
};

struct Block {
  int frame;
  int count;
  vector<Word> load;    // per flop
  vector<Word> inputs;  // per pattern source
};

static Block make_block(const Model &model, const vector<Pattern> &patterns, size_t first) {
  Block block;
  block.frame = patterns[first].frame;
  block.count = 0;
  block.load.assign(model.flops.size(), 0);
  block.inputs.assign(model.pattern_sources.size(), 0);
  for (size_t index = first; index < patterns.size() && block.count < 64; index++) {
    if (patterns[index].frame != block.frame) break;
    Word bit = 1ull << block.count;
    for (size_t flop = 0; flop < model.flops.size(); flop++)
      if (patterns[index].load[flop]) block.load[flop] |= bit;
    for (size_t input = 0; input < model.pattern_sources.size(); input++)
      if (patterns[index].inputs[input]) block.inputs[input] |= bit;
    block.count++;
  }
  return block;
}

static inline Value flop_next(int frame, const Value *pins, bool gated, Value q) {
  if (frame == RESET) return {pins[PIN_RESET].one & q.one, pins[PIN_RESET].zero | q.zero};
  Value data = v_mux(pins[PIN_SCE], pins[PIN_D], pins[PIN_SCD]);
  if (gated) data = v_mux(pins[PIN_ENABLE], q, data);
  return {pins[PIN_RESET].one & data.one, pins[PIN_RESET].zero | data.zero};
}

struct Good {
  int frame;
  Word valid;
  vector<Value> values;  // per net
  vector<Value> next;    // per flop
};

static Value source_value(char code, Word valid, Word pattern_bits) {
  if (code == '0') return known_zero;
  if (code == '1') return known_one;
  if (code == 'P') return {pattern_bits & valid, ~pattern_bits & valid};
  return unknown;
}

static void simulate_good(const Model &model, const Block &block, Good &good, std::mt19937_64 *free = nullptr) {
  good.frame = block.frame;
  good.valid = block.count == 64 ? ~0ull : (1ull << block.count) - 1;
  good.values.assign(model.nets, unknown);
  for (size_t index = 0; index < model.sources.size(); index++) {
    const Source &source = model.sources[index];
    Word bits = 0;
    for (size_t input = 0; input < model.pattern_sources.size(); input++)
      if (model.pattern_sources[input] == (int)index) bits = block.inputs[input];
    if (free) {
      Word word = (*free)();
      good.values[source.net] = {word, ~word};
    } else {
      good.values[source.net] = source_value(source.values[block.frame], good.valid, bits);
    }
  }
  for (size_t flop = 0; flop < model.flops.size(); flop++) {
    Word bits = block.load[flop];
    good.values[model.flops[flop].q] = Value{bits & good.valid, ~bits & good.valid};
  }
  Value inputs[8];
  for (int gate : model.order) {
    const Gate &record = model.gates[gate];
    for (size_t input = 0; input < record.inputs.size(); input++) inputs[input] = good.values[record.inputs[input]];
    good.values[record.output] = eval_type(model.types[record.type], inputs);
  }
  good.next.resize(model.flops.size());
  for (size_t flop = 0; flop < model.flops.size(); flop++) {
    const Flop &record = model.flops[flop];
    Value pins[5];
    for (int pin = 0; pin < 5; pin++) pins[pin] = record.pins[pin] >= 0 ? good.values[record.pins[pin]] : unknown;
    good.next[flop] = flop_next(block.frame, pins, record.pins[PIN_ENABLE] >= 0, good.values[record.q]);
  }
}

// one fault on one block: event-driven propagation of the faulty machine
struct Worker {
  const Model *model;
  vector<Value> faulty;
  vector<uint32_t> stamp, gate_stamp, flop_stamp;
  uint32_t epoch = 0;
  vector<vector<int>> buckets;
  vector<int> touched_flops;
  bool free = false;  // every flop, output and macro input observed, as in the redundancy proof
  Word possible = 0;  // patterns of the last detect() with an unknown faulty value at an observed point

  explicit Worker(const Model &m) : model(&m) {
    faulty.resize(m.nets);
    stamp.assign(m.nets, 0);
    gate_stamp.assign(m.gates.size(), 0);
    flop_stamp.assign(m.flops.size(), 0);
    buckets.resize(m.levels + 2);
  }

  inline Value value(const Good &good, int net) const { return stamp[net] == epoch ? faulty[net] : good.values[net]; }

  void schedule_loads(int net) {
    for (const Load &load : model->loads[net]) {
      if (load.kind == 0) {
        if (gate_stamp[load.index] != epoch) {
          gate_stamp[load.index] = epoch;
          buckets[model->level[model->gates[load.index].output]].push_back(load.index);
        }
      } else if (load.kind == 1) {
        if (flop_stamp[load.index] != epoch) {
          flop_stamp[load.index] = epoch;
          touched_flops.push_back(load.index);
        }
      }
    }
  }

  void set(int net, Value v) {
    faulty[net] = v;
    stamp[net] = epoch;
  }

  // patterns of the block that detect the fault
  Word detect(const Good &good, const Fault &fault) {
    epoch++;
    touched_flops.clear();
    possible = 0;
    const Model &m = *model;
    Value stuck = fault.value ? known_one : known_zero;
    stuck.one &= good.valid;
    stuck.zero &= good.valid;
    Word detected = 0;
    int flop_fault = -1, flop_pin = -1, branch_gate = -1, branch_input = -1;
    int lowest = 0;
    switch (fault.kind) {
      case STEM: {
        Value old = good.values[fault.a];
        if (v_differ(old, stuck) == 0) return 0;
        set(fault.a, stuck);
        schedule_loads(fault.a);
        int flop = m.flop_of_q[fault.a];
        if (flop >= 0 && flop_stamp[flop] != epoch) {
          flop_stamp[flop] = epoch;
          touched_flops.push_back(flop);
        }
        for (const Load &load : m.loads[fault.a]) {
          if (load.kind == 2 && (free || m.observed[load.index].scan)) detected |= v_differ(old, stuck);
          if (load.kind == 3 && free) detected |= v_differ(old, stuck);
          if (load.kind == 3 && good.frame == SHIFT && !free) {
            Value expected = m.checks[load.index].value ? known_one : known_zero;
            detected |= v_differ(expected, stuck) & good.valid;
          }
        }
        lowest = m.level[fault.a];
        break;
      }
      case BRANCH: {
        const Gate &gate = m.gates[fault.a];
        if (v_differ(good.values[gate.inputs[fault.b]], stuck) == 0) return 0;
        branch_gate = fault.a;
        branch_input = fault.b;
        gate_stamp[fault.a] = epoch;
        lowest = m.level[gate.output];
        buckets[lowest].push_back(fault.a);
        break;
      }
      case FLOP_PIN: {
        const Flop &flop = m.flops[fault.a];
        if (v_differ(good.values[flop.pins[fault.b]], stuck) == 0) return 0;
        flop_fault = fault.a;
        flop_pin = fault.b;
        flop_stamp[fault.a] = epoch;
        touched_flops.push_back(fault.a);
        break;
      }
      case CHECK: {
        if (free) {
          Value old = good.values[m.checks[fault.a].net];
          return v_differ(old, stuck) & good.valid;
        }
        if (good.frame != SHIFT) return 0;
        const Check &check = m.checks[fault.a];
        Value expected = check.value ? known_one : known_zero;
        return v_differ(expected, stuck) & v_same(good.values[check.net], expected) * good.valid;
      }
    }

    Value inputs[8];
    for (int level = lowest; level < m.levels; level++) {
      vector<int> &bucket = buckets[level];
      for (size_t slot = 0; slot < bucket.size(); slot++) {
        int gate = bucket[slot];
        const Gate &record = m.gates[gate];
        for (size_t input = 0; input < record.inputs.size(); input++) inputs[input] = value(good, record.inputs[input]);
        if (gate == branch_gate) inputs[branch_input] = stuck;
        Value out = eval_type(m.types[record.type], inputs);
        Value before = value(good, record.output);
        if (v_same(out, before)) continue;
        set(record.output, out);
        Value reference = good.values[record.output];
        for (const Load &load : m.loads[record.output]) {
          if (load.kind == 2 && (free || m.observed[load.index].scan)) {
            detected |= v_differ(reference, out);
            possible |= v_possible(reference, out);
          }
          if (load.kind == 3 && free) detected |= v_differ(reference, out);
          if (load.kind == 3 && good.frame == SHIFT && !free) {
            Value expected = m.checks[load.index].value ? known_one : known_zero;
            detected |= v_differ(expected, out) & good.valid;
            possible |= v_possible(expected, out);
          }
        }
        schedule_loads(record.output);
      }
      bucket.clear();
    }

    for (int flop : touched_flops) {
      const Flop &record = m.flops[flop];
      if (!free && !record.observe[good.frame]) continue;
      Value pins[5];
      for (int pin = 0; pin < 5; pin++) pins[pin] = record.pins[pin] >= 0 ? value(good, record.pins[pin]) : unknown;
      if (flop == flop_fault) pins[flop_pin] = stuck;
      Value next = flop_next(good.frame, pins, record.pins[PIN_ENABLE] >= 0, value(good, record.q));
      detected |= v_differ(good.next[flop], next);
      // a fault that reaches the shift path of a chain flop in a shift state acts on every shift of the loads
      // and unloads, whose states the one-pulse chain test does not model
      if (good.frame == SHIFT && !free) {
        for (int pin : {PIN_SCD, PIN_SCE, PIN_ENABLE}) {
          if (record.pins[pin] < 0) continue;
          Value reference = good.values[record.pins[pin]];
          possible |= v_differ(reference, pins[pin]) | v_possible(reference, pins[pin]);
        }
      }
      possible |= v_possible(good.next[flop], next);
    }
    possible &= good.valid & ~detected;
    return detected & good.valid;
  }
};

// fault status
struct Status {
  int detected_by = -1;  // pattern index
  int possible_by = -1;  // first pattern with an unknown faulty value where the good one is known
  int possible_frame = -1;
  int frame = -1;
};

struct Simulator {
  Model &model;
  int threads;
  vector<Status> status;  // per model fault
  vector<int> remaining;

  Simulator(Model &m, int t) : model(m), threads(t) {
    status.resize(m.faults.size());
    for (size_t index = 0; index < m.faults.size(); index++) remaining.push_back(index);
  }

  // simulate a block of patterns starting at pattern number first; returns faults newly detected
  int run(const Block &block, int first, vector<int> *useful = nullptr) {
    Good good;
    simulate_good(model, block, good);
    vector<Word> hits(remaining.size(), 0), possible(remaining.size(), 0);
    std::atomic<size_t> cursor(0);
    auto work = [&]() {
      Worker worker(model);
      while (true) {
        size_t start = cursor.fetch_add(256);
        if (start >= remaining.size()) break;
        size_t end = std::min(remaining.size(), start + 256);
        for (size_t slot = start; slot < end; slot++) {
          hits[slot] = worker.detect(good, model.faults[remaining[slot]]);
          possible[slot] = worker.possible;
        }
      }
    };
    vector<std::thread> pool;
    for (int thread = 0; thread < threads; thread++) pool.emplace_back(work);
    for (auto &thread : pool) thread.join();
    vector<int> still;
    int found = 0;
    for (size_t slot = 0; slot < remaining.size(); slot++) {
      if (hits[slot]) {
        int bit = __builtin_ctzll(hits[slot]);
        status[remaining[slot]].detected_by = first + bit;
        status[remaining[slot]].frame = block.frame;
        if (useful) (*useful)[bit]++;
        found++;
      } else {
        Status &record = status[remaining[slot]];
        if (possible[slot] && record.possible_by < 0) {
          record.possible_by = first + __builtin_ctzll(possible[slot]);
          record.possible_frame = block.frame;
        }
        still.push_back(remaining[slot]);
      }
    }
    remaining.swap(still);
    return found;
  }
};

// chain test states: all 0, all 1 and the four phases of 0011, one shift pulse from each
static vector<Pattern> chain_test_states(const Model &model) {
  vector<Pattern> patterns;
  for (int state = 0; state < 6; state++) {
    Pattern pattern;
    pattern.frame = SHIFT;
    pattern.load.resize(model.flops.size());
    pattern.inputs.resize(model.pattern_sources.size());
    for (size_t flop = 0; flop < model.flops.size(); flop++) {
      int position = model.flops[flop].position;
      pattern.load[flop] = state < 2 ? state : ((position + state - 2) >> 1) & 1;
    }
    for (size_t input = 0; input < pattern.inputs.size(); input++)
      pattern.inputs[input] = state < 2 ? state : ((state - 3) >> 1) & 1;
    patterns.push_back(pattern);
  }
  return patterns;
}

static void tie_followers(const Model &model, Pattern &pattern) {
  for (size_t flop = 0; flop < model.flops.size(); flop++)
    if (model.follows[flop] >= 0) pattern.load[flop] = pattern.load[model.follows[flop]];
}

static Pattern random_pattern(const Model &model, std::mt19937_64 &random, int frame) {
  Pattern pattern;
  pattern.frame = frame;
  pattern.load.resize(model.flops.size());
  pattern.inputs.assign(model.pattern_sources.size(), 0);
  for (size_t flop = 0; flop < model.flops.size(); flop++) pattern.load[flop] = random() & 1;
  tie_followers(model, pattern);
  return pattern;
}

static string to_hex(const vector<uint8_t> &bits) {
  string text;
  for (size_t start = 0; start < bits.size(); start += 4) {
    int nibble = 0;
    for (int bit = 0; bit < 4 && start + bit < bits.size(); bit++) nibble |= bits[start + bit] << bit;
    text += "0123456789abcdef"[nibble];
  }
  return text;
}

static vector<uint8_t> from_hex(const string &text, size_t count) {
  vector<uint8_t> bits(count, 0);
  if (text.size() != (count + 3) / 4) fail("pattern of " + std::to_string(text.size()) + " digits, not " +
                                           std::to_string((count + 3) / 4));
  for (size_t index = 0; index < text.size(); index++) {
    char c = text[index];
    int nibble = c >= '0' && c <= '9' ? c - '0' : c >= 'a' && c <= 'f' ? c - 'a' + 10 : -1;
    if (nibble < 0) fail(string("pattern digit ") + c);
    for (int bit = 0; bit < 4 && index * 4 + bit < count; bit++) bits[index * 4 + bit] = (nibble >> bit) & 1;
  }
  return bits;
}

static double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

#include "podem.inc"

int main(int argc, char **argv) {
  if (argc < 3) fail("usage: fsim MODEL COMMAND [options]");
  string model_path = argv[1], command = argv[2];
  std::map<string, string> options;
  for (int index = 3; index + 1 < argc; index += 2) {
    string key = argv[index];
    if (key.rfind("--", 0) != 0) fail("option " + key);
    options[key.substr(2)] = argv[index + 1];
  }
  auto option = [&](const string &key, const string &fallback) {
    return options.count(key) ? options[key] : fallback;
  };
  int threads = std::stoi(option("threads", "4"));
  auto start = std::chrono::steady_clock::now();
  Model model = read_model(model_path);
  prepare(model);
  fprintf(stderr, "model: %zu gates, %d levels, %zu flops, %zu simulated faults, read in %.1f s\n",
          model.gates.size(), model.levels, model.flops.size(), model.faults.size(), seconds_since(start));
  if (command == "generate") return generate(model, options, threads);
  if (command == "grade") return grade(model, options, threads);
  fail("command " + command);
}
