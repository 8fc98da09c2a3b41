// Stuck-at fault simulation and pattern generation on the capture model of scripts/atpg_model.py

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <mutex>
#include <set>
#include <sstream>
#include <string>
#include <thread>
#include <unordered_map>
#include <vector>

using std::string;
using std::vector;
typedef uint64_t Word;

static double seconds_since(std::chrono::steady_clock::time_point start)
{
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

static void fail(const string &message)
{
    fprintf(stderr, "atpg: %s\n", message.c_str());
    exit(2);
}

// model

enum Op : int16_t { OP_C0 = 1000, OP_C1, OP_NOT, OP_AND, OP_OR, OP_XOR };
enum SourceKind { SRC_NONE, SRC_PI, SRC_PPI, SRC_CONST0, SRC_CONST1, SRC_HOLD, SRC_X };
enum NodeKind { NODE_COMB, NODE_CAPTURE, NODE_PO, NODE_SINK, NODE_SRAM, NODE_NEXT };

struct Node {
    int kind;
    int out;
    int first_input, input_count;
    int first_op, op_count;
    int level;
};

struct Fault {
    int value;
    int weight;
    string label;
    int stem;                      // net of a stem fault, or -1
    vector<std::pair<int, int>> branch;  // (node, input position) of a pin fault
    int status;
    string cause;
    bool tentative = false;  // blocked only through constants that the fault itself may upset
};

enum Status { UNDECIDED, DETECTED, CHAIN, TIED, UNOBSERVABLE, REDUNDANT, ABORTED };
static const char *status_names[] = {"undetected", "detected", "detected by the chain test", "tied",
                                     "unobservable", "redundant", "aborted"};

struct Model {
    int net_count = 0;
    vector<string> net_name;
    vector<int> source_kind;
    vector<string> source_label;
    vector<int> sources;
    vector<Node> nodes;
    vector<int> node_inputs;
    vector<int16_t> ops;
    vector<int> driver;
    vector<int> fanout_start, fanout;  // pairs (node, position)
    vector<int> observed;              // nets
    vector<string> observed_label;
    vector<int> observed_kind;         // 0 po, 1 ppo
    vector<char> is_observed;
    vector<int> order;                 // nodes by level
    int max_level = 0;
    vector<Fault> faults;
    struct Chain { string scan_in, scan_out; int out_inverted; vector<int> nets; vector<int> inverted; };
    vector<Chain> chains;
    struct Unscanned { int net; string clock; int next; };
    vector<Unscanned> unscanned;
};

static void read_model(const string &path, Model &model)
{
    std::ifstream in(path);
    if (!in)
        fail("cannot read " + path);
    string line;
    vector<vector<std::pair<int, int>>> fanouts;
    while (std::getline(in, line)) {
        std::istringstream s(line);
        string tag;
        s >> tag;
        if (tag == "nets") {
            s >> model.net_count;
            model.net_name.resize(model.net_count);
            model.source_kind.assign(model.net_count, SRC_NONE);
            model.source_label.resize(model.net_count);
            model.driver.assign(model.net_count, -1);
            model.is_observed.assign(model.net_count, 0);
            fanouts.resize(model.net_count);
        } else if (tag == "n") {
            int net;
            s >> net;
            s >> model.net_name[net];
        } else if (tag == "s") {
            int net;
            string kind, label;
            s >> net >> kind >> label;
            int k = kind == "pi" ? SRC_PI : kind == "ppi" ? SRC_PPI : kind == "const0" ? SRC_CONST0
                  : kind == "const1" ? SRC_CONST1 : kind == "hold" ? SRC_HOLD : SRC_X;
            if (model.source_kind[net] != SRC_NONE)
                fail("net " + model.net_name[net] + " has two sources");
            model.source_kind[net] = k;
            model.source_label[net] = label;
            model.sources.push_back(net);
        } else if (tag == "g") {
            string kind;
            Node node;
            s >> kind >> node.out >> node.input_count;
            node.kind = kind == "comb" ? NODE_COMB : kind == "capture" ? NODE_CAPTURE : kind == "po" ? NODE_PO
                      : kind == "sink" ? NODE_SINK : kind == "next" ? NODE_NEXT : NODE_SRAM;
            node.first_input = model.node_inputs.size();
            for (int k = 0; k < node.input_count; k++) {
                int net;
                s >> net;
                model.node_inputs.push_back(net);
                fanouts[net].push_back({(int)model.nodes.size(), k});
            }
            int count;
            s >> count;
            node.first_op = model.ops.size();
            node.op_count = count;
            for (int k = 0; k < count; k++) {
                string op;
                s >> op;
                int16_t code;
                if (op[0] == 'i') code = atoi(op.c_str() + 1);
                else if (op == "c0") code = OP_C0;
                else if (op == "c1") code = OP_C1;
                else if (op == "!") code = OP_NOT;
                else if (op == "&") code = OP_AND;
                else if (op == "|") code = OP_OR;
                else if (op == "^") code = OP_XOR;
                else fail("unknown operation " + op);
                model.ops.push_back(code);
            }
            if (model.driver[node.out] != -1 || model.source_kind[node.out] != SRC_NONE)
                fail("net " + model.net_name[node.out] + " has two drivers");
            model.driver[node.out] = model.nodes.size();
            node.level = 0;
            if (node.input_count > 60 && node.kind != NODE_SINK && node.kind != NODE_SRAM)
                fail("a node of " + std::to_string(node.input_count) + " inputs");
            model.nodes.push_back(node);
        } else if (tag == "o") {
            int net;
            string kind, label;
            s >> net >> kind >> label;
            model.observed.push_back(net);
            model.observed_label.push_back(label);
            model.observed_kind.push_back(kind == "po" ? 0 : 1);
            model.is_observed[net] = 1;
        } else if (tag == "h") {
            Model::Unscanned flop;
            s >> flop.net >> flop.clock >> flop.next;
            model.unscanned.push_back(flop);
        } else if (tag == "c") {
            Model::Chain chain;
            int index, length;
            string end;
            s >> index >> chain.scan_in >> end >> length;
            chain.scan_out = end.substr(0, end.rfind(':'));
            chain.out_inverted = atoi(end.c_str() + end.rfind(':') + 1);
            for (int k = 0; k < length; k++) {
                string item;
                s >> item;
                chain.nets.push_back(atoi(item.c_str()));
                chain.inverted.push_back(atoi(item.c_str() + item.find(':') + 1));
            }
            model.chains.push_back(chain);
        } else if (tag == "f") {
            Fault fault;
            string where;
            s >> fault.value >> fault.weight >> fault.label >> where;
            fault.stem = -1;
            if (where == "s") {
                s >> fault.stem;
            } else {
                int count;
                s >> count;
                for (int k = 0; k < count; k++) {
                    int node, position;
                    s >> node >> position;
                    fault.branch.push_back({node, position});
                }
            }
            fault.status = UNDECIDED;
            model.faults.push_back(fault);
        }
    }
    for (int net = 0; net < model.net_count; net++)
        if (model.driver[net] == -1 && model.source_kind[net] == SRC_NONE && !fanouts[net].empty())
            fail("net " + model.net_name[net] + " has loads and no driver");

    model.fanout_start.assign(model.net_count + 1, 0);
    for (int net = 0; net < model.net_count; net++) {
        model.fanout_start[net + 1] = model.fanout_start[net] + fanouts[net].size() * 2;
        for (auto &item : fanouts[net]) {
            model.fanout.push_back(item.first);
            model.fanout.push_back(item.second);
        }
    }

    // levels, in input order, so a loop through the model is found
    int node_count = model.nodes.size();
    vector<int> pending(node_count);
    vector<int> ready;
    for (int n = 0; n < node_count; n++) {
        Node &node = model.nodes[n];
        for (int k = 0; k < node.input_count; k++)
            if (model.driver[model.node_inputs[node.first_input + k]] != -1)
                pending[n]++;
        if (pending[n] == 0)
            ready.push_back(n);
    }
    while (!ready.empty()) {
        int n = ready.back();
        ready.pop_back();
        model.order.push_back(n);
        Node &node = model.nodes[n];
        model.max_level = std::max(model.max_level, node.level);
        for (int f = model.fanout_start[node.out]; f < model.fanout_start[node.out + 1]; f += 2) {
            int next = model.fanout[f];
            model.nodes[next].level = std::max(model.nodes[next].level, node.level + 1);
            if (--pending[next] == 0)
                ready.push_back(next);
        }
    }
    if ((int)model.order.size() != node_count)
        fail("the model has a combinational loop");
    std::stable_sort(model.order.begin(), model.order.end(),
                     [&](int a, int b) { return model.nodes[a].level < model.nodes[b].level; });
}

// values: one word for "is 1" and one for "is 0"; neither set is unknown

struct Value {
    Word one, zero;
};

static inline Value evaluate(const Model &model, const Node &node, const Value *inputs)
{
    Value stack[24];
    int top = 0;
    const int16_t *op = &model.ops[node.first_op];
    for (int k = 0; k < node.op_count; k++) {
        int16_t code = op[k];
        if (code < OP_C0) {
            stack[top++] = inputs[code];
        } else if (code == OP_C0) {
            stack[top++] = {0, ~0ull};
        } else if (code == OP_C1) {
            stack[top++] = {~0ull, 0};
        } else if (code == OP_NOT) {
            std::swap(stack[top - 1].one, stack[top - 1].zero);
        } else {
            Value b = stack[--top];
            Value a = stack[top - 1];
            if (code == OP_AND)
                stack[top - 1] = {a.one & b.one, a.zero | b.zero};
            else if (code == OP_OR)
                stack[top - 1] = {a.one | b.one, a.zero & b.zero};
            else
                stack[top - 1] = {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
        }
    }
    return stack[0];
}

// Each frame fixes the held inputs: capture holds scan_en at 0, the chain test at 1.
struct Frame {
    std::map<string, int> held;
    vector<int> fixed;  // per net: -1 free, 0, 1, or 2 unknown
};

static void setup_frame(const Model &model, Frame &frame)
{
    frame.fixed.assign(model.net_count, -1);
    std::set<string> found;
    for (int net : model.sources) {
        int kind = model.source_kind[net];
        if (kind == SRC_CONST0) frame.fixed[net] = 0;
        else if (kind == SRC_CONST1) frame.fixed[net] = 1;
        else if (kind == SRC_HOLD || kind == SRC_X) frame.fixed[net] = 2;
        else if (kind == SRC_PI && frame.held.count(model.source_label[net])) {
            frame.fixed[net] = frame.held.at(model.source_label[net]);
            found.insert(model.source_label[net]);
        }
    }
    for (auto &item : frame.held)
        if (!found.count(item.first))
            fail("no input " + item.first + " to hold");
}

// An unscanned flop on the running clock whose next value is constant in the frame keeps that
// value through shift and capture. Repeated until no more flops settle.
static int settle_unscanned(const Model &model, Frame &frame, const string &running_clock)
{
    int settled = 0;
    bool changed = true;
    Value inputs[64];
    while (changed) {
        changed = false;
        vector<Value> value(model.net_count, Value{0, 0});
        for (int net : model.sources) {
            int fixed = frame.fixed[net];
            if (fixed == 0) value[net] = {0, 1};
            if (fixed == 1) value[net] = {1, 0};
        }
        for (int n : model.order) {
            const Node &node = model.nodes[n];
            if (node.kind == NODE_SINK || node.kind == NODE_SRAM)
                continue;
            for (int k = 0; k < node.input_count; k++)
                inputs[k] = value[model.node_inputs[node.first_input + k]];
            value[node.out] = evaluate(model, node, inputs);
        }
        for (auto &flop : model.unscanned) {
            if (flop.clock != running_clock || frame.fixed[flop.net] != 2)
                continue;
            const Value &next = value[model.nodes[flop.next].out];
            if ((next.one | next.zero) & 1) {
                frame.fixed[flop.net] = next.one & 1;
                settled++;
                changed = true;
            }
        }
    }
    return settled;
}

static Word random_word(uint64_t &state)
{
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 2685821657736338717ull;
}

// Patterns are kept as one word per free source, 64 patterns to a block.
struct Block {
    vector<Word> bits;  // per entry of free_sources
};

struct Simulator {
    const Model &model;
    const Frame &frame;
    vector<int> free_sources;
    vector<int> free_index;
    vector<Value> good;

    Simulator(const Model &m, const Frame &f) : model(m), frame(f)
    {
        free_index.assign(model.net_count, -1);
        for (int net : model.sources)
            if (frame.fixed[net] == -1) {
                free_index[net] = free_sources.size();
                free_sources.push_back(net);
            }
    }

    void simulate(const Block &block)
    {
        good.assign(model.net_count, Value{0, 0});
        for (int net : model.sources) {
            int fixed = frame.fixed[net];
            if (fixed == 0) good[net] = {0, ~0ull};
            else if (fixed == 1) good[net] = {~0ull, 0};
            else if (fixed == 2) good[net] = {0, 0};
            else {
                Word w = block.bits[free_index[net]];
                good[net] = {w, ~w};
            }
        }
        Value inputs[64];
        for (int n : model.order) {
            const Node &node = model.nodes[n];
            if (node.kind == NODE_SINK || node.kind == NODE_SRAM || node.kind == NODE_NEXT)
                continue;
            for (int k = 0; k < node.input_count; k++)
                inputs[k] = good[model.node_inputs[node.first_input + k]];
            good[node.out] = evaluate(model, node, inputs);
        }
    }
};

// one fault at a time through its fanout, over the 64 patterns of the good values
struct FaultContext {
    const Model &model;
    vector<Value> faulty;
    vector<uint32_t> stamp;
    vector<uint32_t> queued;
    uint32_t epoch = 0;
    vector<std::pair<int, int>> heap;

    FaultContext(const Model &m) : model(m)
    {
        faulty.resize(model.net_count);
        stamp.assign(model.net_count, 0);
        queued.assign(model.nodes.size(), 0);
    }

    void push_fanout(int net)
    {
        for (int f = model.fanout_start[net]; f < model.fanout_start[net + 1]; f += 2) {
            int n = model.fanout[f];
            if (queued[n] == epoch)
                continue;
            queued[n] = epoch;
            heap.push_back({-model.nodes[n].level, n});
            std::push_heap(heap.begin(), heap.end());
        }
    }

    Value node_value(const vector<Value> &good, const Node &node, int forced_position, const Value &forced)
    {
        Value inputs[64];
        for (int k = 0; k < node.input_count; k++) {
            int net = model.node_inputs[node.first_input + k];
            inputs[k] = k == forced_position ? forced : stamp[net] == epoch ? faulty[net] : good[net];
        }
        return evaluate(model, node, inputs);
    }

    Word detect(const vector<Value> &good, const Fault &fault)
    {
        epoch++;
        heap.clear();
        Word detected = 0;
        Value forced = fault.value ? Value{~0ull, 0} : Value{0, ~0ull};
        auto set = [&](int net, Value value) {
            const Value &g = good[net];
            if (value.one == g.one && value.zero == g.zero)
                return;
            faulty[net] = value;
            stamp[net] = epoch;
            if (model.is_observed[net])
                detected |= (g.one & value.zero) | (g.zero & value.one);
            push_fanout(net);
        };
        if (fault.stem >= 0) {
            set(fault.stem, forced);
        } else {
            for (auto &item : fault.branch) {
                const Node &node = model.nodes[item.first];
                queued[item.first] = epoch;
                if (node.kind == NODE_SINK || node.kind == NODE_SRAM || node.kind == NODE_NEXT)
                    continue;
                set(node.out, node_value(good, node, item.second, forced));
            }
        }
        while (!heap.empty()) {
            std::pop_heap(heap.begin(), heap.end());
            int n = heap.back().second;
            heap.pop_back();
            const Node &node = model.nodes[n];
            if (node.kind == NODE_SINK || node.kind == NODE_SRAM || node.kind == NODE_NEXT)
                continue;
            set(node.out, node_value(good, node, -1, forced));
        }
        return detected;
    }
};

// structural classes: constant nets and nets with no sensitizable path to an observed point

struct Structure {
    vector<int> constant;        // -1, 0, 1
    vector<string> cause;        // source of a constant
    vector<char> reach;          // some path to an observed point
    vector<char> observable;     // such a path not blocked by a constant
    vector<int> sinks;           // kinds reached: 1 SRAM inputs, 2 unscanned flops
    vector<string> blocked_by;
};

// Whether a node's output can follow input k with the other inputs at their constants. Up to six
// other free inputs are enumerated, so pins that meet again inside the cell are seen exactly.
// For a net (whole) every input on the same net follows k; for one pin the others keep their values.
static bool passes(const Model &model, const Node &node, int k, const vector<int> &constant, bool whole)
{
    int net_k = model.node_inputs[node.first_input + k];
    static const Word columns[6] = {0xAAAAAAAAAAAAAAAAull, 0xCCCCCCCCCCCCCCCCull, 0xF0F0F0F0F0F0F0F0ull,
                                    0xFF00FF00FF00FF00ull, 0xFFFF0000FFFF0000ull, 0xFFFFFFFF00000000ull};
    Value inputs[64];
    int free_count = 0;
    vector<int> following;
    for (int j = 0; j < node.input_count; j++) {
        int net = model.node_inputs[node.first_input + j];
        int c = constant[net];
        if (j == k) continue;
        if (whole && net == net_k) { following.push_back(j); continue; }
        if (c >= 0) inputs[j] = c ? Value{~0ull, 0} : Value{0, ~0ull};
        else if (free_count < 6) { inputs[j] = {columns[free_count], ~columns[free_count]}; free_count++; }
        else inputs[j] = {0, 0};
    }
    inputs[k] = {0, ~0ull};
    for (int j : following) inputs[j] = inputs[k];
    Value low = evaluate(model, node, inputs);
    inputs[k] = {~0ull, 0};
    for (int j : following) inputs[j] = inputs[k];
    Value high = evaluate(model, node, inputs);
    return ((low.one & high.zero) | (low.zero & high.one) | ~(low.one | low.zero) | ~(high.one | high.zero)) != 0;
}

// Whether a stuck input changes the node's output at all. Inputs on one net share a column, so a
// cell with two pins on the same net is judged as the function of its distinct nets.
static bool changes_output(const Model &model, const Node &node, int position, int value)
{
    static const Word columns[6] = {0xAAAAAAAAAAAAAAAAull, 0xCCCCCCCCCCCCCCCCull, 0xF0F0F0F0F0F0F0F0ull,
                                    0xFF00FF00FF00FF00ull, 0xFFFF0000FFFF0000ull, 0xFFFFFFFF00000000ull};
    Value inputs[64];
    int nets[64];
    int free_count = 0;
    for (int j = 0; j < node.input_count; j++) {
        int net = model.node_inputs[node.first_input + j];
        int column = -1;
        for (int i = 0; i < j; i++)
            if (model.node_inputs[node.first_input + i] == net) column = nets[i];
        if (column < 0) {
            if (free_count == 6) return true;
            column = free_count++;
        }
        nets[j] = column;
        inputs[j] = {columns[column], ~columns[column]};
    }
    Value good = evaluate(model, node, inputs);
    inputs[position] = value ? Value{~0ull, 0} : Value{0, ~0ull};
    Value faulty = evaluate(model, node, inputs);
    return good.one != faulty.one || good.zero != faulty.zero;
}

static string source_cause(const Model &model, int net)
{
    int kind = model.source_kind[net];
    const string &label = model.source_label[net];
    if (kind == SRC_PI) return label;
    if (label.rfind("sram|", 0) == 0) return "SRAM read data";
    if (label.rfind("held|", 0) == 0) return label.substr(5);
    if (kind == SRC_HOLD) return "an unscanned flop";
    if (kind == SRC_CONST0 || kind == SRC_CONST1) return "tie cell";
    return "unscanned flop";
}

static void analyse_structure(const Model &model, const Frame &frame, Structure &st)
{
    int nets = model.net_count;
    st.constant.assign(nets, -1);
    st.cause.assign(nets, "");
    for (int net : model.sources) {
        int fixed = frame.fixed[net];
        if (fixed == 0 || fixed == 1) {
            st.constant[net] = fixed;
            st.cause[net] = source_cause(model, net);
        }
    }
    Value inputs[64];
    auto value_of = [&](int net) {
        int c = st.constant[net];
        return c == 0 ? Value{0, 1} : c == 1 ? Value{1, 0} : Value{0, 0};
    };
    for (int n : model.order) {
        const Node &node = model.nodes[n];
        if (node.kind == NODE_SINK || node.kind == NODE_SRAM || node.kind == NODE_NEXT)
            continue;
        for (int k = 0; k < node.input_count; k++)
            inputs[k] = value_of(model.node_inputs[node.first_input + k]);
        Value out = evaluate(model, node, inputs);
        if (out.one & 1 || out.zero & 1) {
            st.constant[node.out] = out.one & 1;
            // the cause is an input whose constant alone fixes the output
            string cause;
            for (int k = 0; k < node.input_count && cause.empty(); k++) {
                int net = model.node_inputs[node.first_input + k];
                if (st.constant[net] < 0)
                    continue;
                Value alone[64];
                for (int j = 0; j < node.input_count; j++)
                    alone[j] = j == k ? value_of(net) : Value{0, 0};
                Value single = evaluate(model, node, alone);
                if (single.one & 1 || single.zero & 1)
                    cause = st.cause[net];
            }
            for (int k = 0; k < node.input_count && cause.empty(); k++) {
                int net = model.node_inputs[node.first_input + k];
                if (st.constant[net] >= 0)
                    cause = st.cause[net];
            }
            st.cause[node.out] = cause.empty() ? "constant function" : cause;
        }
    }

    // backwards: observable when some fanout passes a change on
    st.reach.assign(nets, 0);
    st.observable.assign(nets, 0);
    st.sinks.assign(nets, 0);
    st.blocked_by.assign(nets, "");
    for (int net : model.observed) {
        st.reach[net] = 1;
        st.observable[net] = 1;
    }
    for (int i = model.order.size() - 1; i >= 0; i--) {
        const Node &node = model.nodes[model.order[i]];
        int sink_kind = node.kind == NODE_SRAM ? 1 : node.kind == NODE_SINK ? 2 : 0;
        for (int k = 0; k < node.input_count; k++) {
            int net = model.node_inputs[node.first_input + k];
            st.sinks[net] |= sink_kind | st.sinks[node.out];
            if (!st.reach[node.out])
                continue;
            st.reach[net] = 1;
            if (!st.observable[node.out]) {
                if (st.blocked_by[net].empty())
                    st.blocked_by[net] = st.blocked_by[node.out];
                continue;
            }
            // blocked when the other inputs' constants fix the output
            if (!passes(model, node, k, st.constant, true)) {
                if (st.blocked_by[net].empty())
                    for (int j = 0; j < node.input_count; j++) {
                        int side = model.node_inputs[node.first_input + j];
                        if (j != k && st.constant[side] >= 0) {
                            st.blocked_by[net] = st.cause[side];
                            break;
                        }
                    }
            } else {
                st.observable[net] = 1;
            }
        }
    }
}

static bool branch_blocked(const Model &model, const Structure &st, int n, int position)
{
    const Node &node = model.nodes[n];
    if (!st.observable[node.out])
        return true;
    return !passes(model, node, position, st.constant, false);
}

static void classify_structural(const Model &model, Structure &st, Fault &fault)
{
    auto unobservable_cause = [&](int net) -> string {
        if (!st.reach[net]) {
            int kinds = st.sinks[net];
            if (kinds == 1) return "feeds only SRAM inputs";
            if (kinds == 2) return "feeds only unscanned flops";
            if (kinds == 3) return "feeds only SRAM inputs and unscanned flops";
            return "output without a load";
        }
        return "blocked by " + (st.blocked_by[net].empty() ? string("a constant") : st.blocked_by[net]);
    };
    if (fault.stem >= 0) {
        int net = fault.stem;
        if (st.constant[net] == fault.value) {
            fault.status = TIED;
            fault.cause = "tied by " + st.cause[net];
        } else if (!st.observable[net]) {
            fault.cause = unobservable_cause(net);
            if (!st.reach[net] || st.constant[net] < 0) fault.status = UNOBSERVABLE;
            else fault.tentative = true;
        }
        return;
    }
    bool all_blocked = true;
    int first_net = model.node_inputs[model.nodes[fault.branch[0].first].first_input + fault.branch[0].second];
    if (st.constant[first_net] == fault.value) {
        fault.status = TIED;
        fault.cause = "tied by " + st.cause[first_net];
        return;
    }
    bool any_change = false;
    for (auto &item : fault.branch)
        if (changes_output(model, model.nodes[item.first], item.second, fault.value))
            any_change = true;
    if (!any_change) {
        fault.status = REDUNDANT;
        fault.cause = "no effect at the cell output";
        return;
    }
    for (auto &item : fault.branch)
        if (!branch_blocked(model, st, item.first, item.second))
            all_blocked = false;
    if (all_blocked) {
        // A fault that flips a constant can upset the constants that block it, so the solver decides.
        bool sound = st.constant[first_net] < 0;
        for (auto &item : fault.branch) {
            const Node &node = model.nodes[item.first];
            if (node.kind == NODE_SRAM || node.kind == NODE_SINK || !st.reach[node.out]) sound = true;
        }
        if (sound) fault.status = UNOBSERVABLE;
        else fault.tentative = true;
        const Node &node = model.nodes[fault.branch[0].first];
        if (node.kind == NODE_SRAM) fault.cause = "feeds only SRAM inputs";
        else if (node.kind == NODE_SINK) fault.cause = "feeds only unscanned flops";
        else if (!st.observable[node.out]) fault.cause = unobservable_cause(node.out);
        else {
            fault.cause = "blocked by a constant";
            for (int j = 0; j < node.input_count; j++) {
                int side = model.node_inputs[node.first_input + j];
                if (j != fault.branch[0].second && st.constant[side] >= 0) {
                    fault.cause = "blocked by " + st.cause[side];
                    break;
                }
            }
        }
    }
}

// CDCL solver for one fault at a time

struct Solver {
    int vars = 0;
    vector<int> lits, clause_start;
    vector<vector<int>> watches;
    vector<int8_t> assign, phase;
    vector<int> level, reason, trail, trail_limit;
    vector<double> activity;
    vector<int> heap, heap_position;
    vector<char> seen;
    double increment = 1;
    size_t head = 0;
    bool empty = false;
    long conflicts = 0;

    // cleared for the next fault, keeping the watch lists' memory
    void reset()
    {
        for (int i = 0; i < 2 * vars; i++) watches[i].clear();
        vars = 0;
        lits.clear();
        clause_start.clear();
        assign.clear();
        phase.clear();
        level.clear();
        reason.clear();
        trail.clear();
        trail_limit.clear();
        activity.clear();
        heap.clear();
        heap_position.clear();
        seen.clear();
        increment = 1;
        head = 0;
        empty = false;
        conflicts = 0;
    }

    int new_var()
    {
        int v = vars++;
        assign.push_back(-1);
        phase.push_back(0);
        level.push_back(0);
        reason.push_back(-1);
        activity.push_back(0);
        heap_position.push_back(-1);
        seen.push_back(0);
        if ((int)watches.size() < 2 * vars) watches.resize(2 * vars);
        heap_insert(v);
        return v;
    }

    int value(int lit) const
    {
        int a = assign[lit >> 1];
        return a < 0 ? -1 : a ^ (lit & 1);
    }

    void heap_up(int i)
    {
        int v = heap[i];
        while (i > 0) {
            int parent = (i - 1) / 2;
            if (activity[heap[parent]] >= activity[v]) break;
            heap[i] = heap[parent];
            heap_position[heap[i]] = i;
            i = parent;
        }
        heap[i] = v;
        heap_position[v] = i;
    }

    void heap_down(int i)
    {
        int v = heap[i];
        int size = heap.size();
        while (true) {
            int child = 2 * i + 1;
            if (child >= size) break;
            if (child + 1 < size && activity[heap[child + 1]] > activity[heap[child]]) child++;
            if (activity[heap[child]] <= activity[v]) break;
            heap[i] = heap[child];
            heap_position[heap[i]] = i;
            i = child;
        }
        heap[i] = v;
        heap_position[v] = i;
    }

    void heap_insert(int v)
    {
        if (heap_position[v] >= 0) return;
        heap.push_back(v);
        heap_up(heap.size() - 1);
    }

    int heap_pop()
    {
        int v = heap[0];
        heap_position[v] = -1;
        int last = heap.back();
        heap.pop_back();
        if (!heap.empty()) {
            heap[0] = last;
            heap_position[last] = 0;
            heap_down(0);
        }
        return v;
    }

    void bump(int v)
    {
        activity[v] += increment;
        if (activity[v] > 1e100) {
            for (double &a : activity) a *= 1e-100;
            increment *= 1e-100;
        }
        if (heap_position[v] >= 0) heap_up(heap_position[v]);
    }

    void enqueue(int lit, int why)
    {
        int v = lit >> 1;
        assign[v] = !(lit & 1);
        level[v] = trail_limit.size();
        reason[v] = why;
        trail.push_back(lit);
    }

    void add_clause(vector<int> clause)
    {
        if (empty) return;
        std::sort(clause.begin(), clause.end());
        clause.erase(std::unique(clause.begin(), clause.end()), clause.end());
        vector<int> kept;
        for (size_t i = 0; i < clause.size(); i++) {
            if (i + 1 < clause.size() && (clause[i] ^ 1) == clause[i + 1]) return;
            int v = value(clause[i]);
            if (v == 1) return;
            if (v == -1) kept.push_back(clause[i]);
        }
        if (kept.empty()) { empty = true; return; }
        if (kept.size() == 1) {
            enqueue(kept[0], -1);
            if (propagate() >= 0) empty = true;
            return;
        }
        attach(kept);
    }

    int attach(const vector<int> &clause)
    {
        int index = clause_start.size();
        clause_start.push_back(lits.size());
        lits.insert(lits.end(), clause.begin(), clause.end());
        lits.push_back(-1);
        watches[clause[0] ^ 1].push_back(index);
        watches[clause[1] ^ 1].push_back(index);
        return index;
    }

    // returns a conflicting clause, or -1
    int propagate()
    {
        while (head < trail.size()) {
            int lit = trail[head++];
            vector<int> &list = watches[lit];
            size_t keep = 0;
            for (size_t i = 0; i < list.size(); i++) {
                int c = list[i];
                int *clause = &lits[clause_start[c]];
                int false_lit = lit ^ 1;
                if (clause[0] == false_lit) std::swap(clause[0], clause[1]);
                if (value(clause[0]) == 1) { list[keep++] = c; continue; }
                bool moved = false;
                for (int k = 2; clause[k] != -1; k++)
                    if (value(clause[k]) != 0) {
                        std::swap(clause[1], clause[k]);
                        watches[clause[1] ^ 1].push_back(c);
                        moved = true;
                        break;
                    }
                if (moved) continue;
                list[keep++] = c;
                if (value(clause[0]) == 0) {
                    for (size_t j = i + 1; j < list.size(); j++) list[keep++] = list[j];
                    list.resize(keep);
                    return c;
                }
                enqueue(clause[0], c);
            }
            list.resize(keep);
        }
        return -1;
    }

    void backtrack(int to)
    {
        if ((int)trail_limit.size() <= to) return;
        for (int i = trail.size() - 1; i >= trail_limit[to]; i--) {
            int v = trail[i] >> 1;
            phase[v] = assign[v];
            assign[v] = -1;
            reason[v] = -1;
            heap_insert(v);
        }
        trail.resize(trail_limit[to]);
        trail_limit.resize(to);
        head = trail.size();
    }

    // 1: satisfiable, 0: unsatisfiable, -1: limit reached
    int solve(long limit)
    {
        if (empty) return 0;
        if (propagate() >= 0) return 0;
        long restart_at = 100, since_restart = 0;
        while (true) {
            int conflict = propagate();
            if (conflict >= 0) {
                conflicts++;
                since_restart++;
                if (trail_limit.empty()) return 0;
                vector<int> learnt(1);
                int count = 0, lit = -1;
                int index = trail.size() - 1;
                int current = trail_limit.size();
                do {
                    int *clause = &lits[clause_start[conflict]];
                    for (int k = lit == -1 ? 0 : 1; clause[k] != -1; k++) {
                        int q = clause[k];
                        int v = q >> 1;
                        if (seen[v] || level[v] == 0) continue;
                        seen[v] = 1;
                        bump(v);
                        if (level[v] >= current) count++;
                        else learnt.push_back(q);
                    }
                    while (!seen[trail[index] >> 1]) index--;
                    lit = trail[index];
                    conflict = reason[lit >> 1];
                    seen[lit >> 1] = 0;
                    index--;
                    count--;
                    if (conflict >= 0) {
                        int *clause = &lits[clause_start[conflict]];
                        if (clause[0] != lit) {
                            for (int k = 1; clause[k] != -1; k++)
                                if (clause[k] == lit) { std::swap(clause[0], clause[k]); break; }
                        }
                    }
                } while (count > 0);
                learnt[0] = lit ^ 1;
                int back = 0;
                for (size_t k = 1; k < learnt.size(); k++) {
                    seen[learnt[k] >> 1] = 0;
                    if (level[learnt[k] >> 1] > back) {
                        back = level[learnt[k] >> 1];
                        std::swap(learnt[1], learnt[k]);
                    }
                }
                increment *= 1.05;
                backtrack(back);
                if (learnt.size() == 1) {
                    enqueue(learnt[0], -1);
                } else {
                    int c = attach(learnt);
                    enqueue(learnt[0], c);
                }
                if (conflicts >= limit) return -1;
            } else {
                if (since_restart >= restart_at) {
                    since_restart = 0;
                    restart_at = restart_at * 3 / 2;
                    backtrack(0);
                }
                int v = -1;
                while (!heap.empty()) {
                    int candidate = heap_pop();
                    if (assign[candidate] < 0) { v = candidate; break; }
                }
                if (v < 0) return 1;
                trail_limit.push_back(trail.size());
                enqueue(2 * v + (phase[v] == 1 ? 0 : 1), -1);
            }
        }
    }
};

// one fault as a satisfiability problem over its cone

struct Cube {
    vector<std::pair<int, int>> bits;  // (free source index, value)
};

struct Generator {
    const Model &model;
    const Frame &frame;
    const Simulator &sim;
    const Structure &st;
    vector<int> good_lit, faulty_lit;
    vector<uint32_t> mark_tfo, mark_tfi, mark_near;
    uint32_t epoch = 0;
    int nearest_outputs = 4;
    Solver solver;
    double build_seconds = 0, solve_seconds = 0;
    long conflicts = 0, cone_nets = 0, cone_calls = 0;

    Generator(const Model &m, const Frame &f, const Simulator &s, const Structure &t)
        : model(m), frame(f), sim(s), st(t)
    {
        good_lit.assign(model.net_count, -1);
        faulty_lit.assign(model.net_count, -1);
        mark_tfo.assign(model.net_count, 0);
        mark_tfi.assign(model.net_count, 0);
        mark_near.assign(model.net_count, 0);
    }

    int encode(Solver &solver, const Node &node, const vector<int> &inputs, int true_lit)
    {
        int stack[24];
        int top = 0;
        for (int k = 0; k < node.op_count; k++) {
            int16_t code = model.ops[node.first_op + k];
            if (code < OP_C0) stack[top++] = inputs[code];
            else if (code == OP_C0) stack[top++] = true_lit ^ 1;
            else if (code == OP_C1) stack[top++] = true_lit;
            else if (code == OP_NOT) stack[top - 1] ^= 1;
            else {
                int b = stack[--top];
                int a = stack[top - 1];
                int c = 2 * solver.new_var();
                if (code == OP_AND) {
                    solver.add_clause({c ^ 1, a});
                    solver.add_clause({c ^ 1, b});
                    solver.add_clause({c, a ^ 1, b ^ 1});
                } else if (code == OP_OR) {
                    solver.add_clause({c, a ^ 1});
                    solver.add_clause({c, b ^ 1});
                    solver.add_clause({c ^ 1, a, b});
                } else {
                    solver.add_clause({c ^ 1, a, b});
                    solver.add_clause({c ^ 1, a ^ 1, b ^ 1});
                    solver.add_clause({c, a ^ 1, b});
                    solver.add_clause({c, a, b ^ 1});
                }
                stack[top - 1] = c;
            }
        }
        return stack[0];
    }

    // 1 with a cube, 0 untestable, -1 aborted. The first try takes only the paths to the nearest
    // observed points, which is enough for most faults and keeps the cube small; a fault that
    // fails there is tried again on its whole cone, so that only the whole cone proves it untestable.
    int generate(const Fault &fault, long limit, Cube &cube)
    {
        auto build_start = std::chrono::steady_clock::now();
        epoch++;
        uint32_t forward_mark = epoch;
        vector<int> forward;
        int site_net = fault.stem >= 0 ? fault.stem
                     : model.node_inputs[model.nodes[fault.branch[0].first].first_input + fault.branch[0].second];
        // Where the fault flips a constant, the cone follows every structural path.
        const vector<char> &useful = st.constant[site_net] >= 0 ? st.reach : st.observable;
        if (fault.stem >= 0) {
            forward.push_back(site_net);
            mark_tfo[site_net] = forward_mark;
        } else {
            for (auto &item : fault.branch) {
                int out = model.nodes[item.first].out;
                if (mark_tfo[out] != forward_mark && useful[out]) {
                    mark_tfo[out] = forward_mark;
                    forward.push_back(out);
                }
            }
        }
        vector<int> nearest;
        for (size_t i = 0; i < forward.size(); i++) {
            int net = forward[i];
            if (model.is_observed[net] && (int)nearest.size() < nearest_outputs) nearest.push_back(net);
            for (int f = model.fanout_start[net]; f < model.fanout_start[net + 1]; f += 2) {
                int out = model.nodes[model.fanout[f]].out;
                if (mark_tfo[out] != forward_mark && useful[out]) {
                    mark_tfo[out] = forward_mark;
                    forward.push_back(out);
                }
            }
        }
        int observed_count = 0;
        for (int net : forward) observed_count += model.is_observed[net];
        if (observed_count > (int)nearest.size() && !nearest.empty()) {
            epoch++;
            vector<int> paths;
            vector<int> stack(nearest);
            for (int net : nearest) mark_near[net] = epoch;
            while (!stack.empty()) {
                int net = stack.back();
                stack.pop_back();
                paths.push_back(net);
                int d = model.driver[net];
                if (d < 0 || net == site_net) continue;
                const Node &node = model.nodes[d];
                for (int k = 0; k < node.input_count; k++) {
                    int input = model.node_inputs[node.first_input + k];
                    if (mark_tfo[input] == forward_mark && mark_near[input] != epoch) {
                        mark_near[input] = epoch;
                        stack.push_back(input);
                    }
                }
            }
            int result = solve_cone(fault, site_net, paths, mark_near, epoch, limit, cube, build_start);
            if (result == 1) return 1;
            build_start = std::chrono::steady_clock::now();
        }
        return solve_cone(fault, site_net, forward, mark_tfo, forward_mark, limit, cube, build_start);
    }

    int solve_cone(const Fault &fault, int site_net, const vector<int> &tfo_nets, const vector<uint32_t> &in_cone,
                   uint32_t cone_mark, long limit, Cube &cube, std::chrono::steady_clock::time_point build_start)
    {
        epoch++;
        vector<int> stack;
        // fan-in of the cone and of the site
        vector<int> tfi_nets;
        for (int net : tfo_nets) stack.push_back(net);
        stack.push_back(site_net);
        while (!stack.empty()) {
            int net = stack.back();
            stack.pop_back();
            if (mark_tfi[net] == epoch) continue;
            mark_tfi[net] = epoch;
            tfi_nets.push_back(net);
            int d = model.driver[net];
            if (d >= 0) {
                const Node &node = model.nodes[d];
                for (int k = 0; k < node.input_count; k++)
                    stack.push_back(model.node_inputs[node.first_input + k]);
            }
        }
        std::sort(tfi_nets.begin(), tfi_nets.end(), [&](int a, int b) {
            int la = model.driver[a] >= 0 ? model.nodes[model.driver[a]].level : -1;
            int lb = model.driver[b] >= 0 ? model.nodes[model.driver[b]].level : -1;
            return la < lb;
        });

        cone_nets += tfi_nets.size();
        cone_calls++;
        solver.reset();
        int true_lit = 2 * solver.new_var();
        solver.add_clause({true_lit});
        vector<int> inputs;
        for (int net : tfi_nets) {
            int d = model.driver[net];
            if (d < 0) {
                int fixed = frame.fixed[net];
                if (fixed == 0) good_lit[net] = true_lit ^ 1;
                else if (fixed == 1) good_lit[net] = true_lit;
                else good_lit[net] = 2 * solver.new_var();
                continue;
            }
            const Node &node = model.nodes[d];
            inputs.resize(node.input_count);
            for (int k = 0; k < node.input_count; k++)
                inputs[k] = good_lit[model.node_inputs[node.first_input + k]];
            good_lit[net] = encode(solver, node, inputs, true_lit);
        }
        // faulty copy of the cone
        int forced = fault.value ? true_lit : true_lit ^ 1;
        auto lit_of = [&](int net) { return in_cone[net] == cone_mark ? faulty_lit[net] : good_lit[net]; };
        vector<int> differences;
        for (int net : tfi_nets) {
            if (in_cone[net] != cone_mark) continue;
            if (fault.stem == net) {
                faulty_lit[net] = forced;
            } else {
                const Node &node = model.nodes[model.driver[net]];
                inputs.resize(node.input_count);
                int position = -1;
                for (auto &item : fault.branch)
                    if (model.nodes[item.first].out == net) position = item.second;
                for (int k = 0; k < node.input_count; k++)
                    inputs[k] = k == position ? forced : lit_of(model.node_inputs[node.first_input + k]);
                faulty_lit[net] = encode(solver, node, inputs, true_lit);
            }
            if (model.is_observed[net] && faulty_lit[net] != good_lit[net]) {
                int d = 2 * solver.new_var();
                int g = good_lit[net], f = faulty_lit[net];
                solver.add_clause({d ^ 1, g, f});
                solver.add_clause({d ^ 1, g ^ 1, f ^ 1});
                differences.push_back(d);
            }
        }
        if (differences.empty()) return 0;
        solver.add_clause(differences);
        solver.add_clause({fault.value ? good_lit[site_net] ^ 1 : good_lit[site_net]});
        auto solve_start = std::chrono::steady_clock::now();
        build_seconds += std::chrono::duration<double>(solve_start - build_start).count();
        int result = solver.solve(limit);
        solve_seconds += seconds_since(solve_start);
        conflicts += solver.conflicts;
        if (result != 1) return result;
        cube.bits.clear();
        for (int net : tfi_nets)
            if (model.driver[net] < 0 && sim.free_index[net] >= 0) {
                int lit = good_lit[net];
                int v = solver.value(lit);
                cube.bits.push_back({sim.free_index[net], v == 1 ? 1 : 0});
            }
        return 1;
    }
};

// fault simulation of blocks of patterns, with dropping

struct Run {
    Model &model;
    Frame &frame;
    Simulator sim;
    int threads;
    vector<FaultContext *> contexts;

    Run(Model &m, Frame &f, int t) : model(m), frame(f), sim(m, f), threads(t)
    {
        for (int i = 0; i < threads; i++) contexts.push_back(new FaultContext(model));
    }
    ~Run()
    {
        for (auto *c : contexts) delete c;
    }

    // detection masks of the listed faults for one block
    void masks(const Block &block, const vector<int> &list, vector<Word> &out)
    {
        sim.simulate(block);
        out.assign(list.size(), 0);
        std::atomic<size_t> next(0);
        vector<std::thread> pool;
        for (int t = 0; t < threads; t++)
            pool.emplace_back([&, t]() {
                while (true) {
                    size_t i = next.fetch_add(64);
                    if (i >= list.size()) break;
                    size_t end = std::min(list.size(), i + 64);
                    for (size_t k = i; k < end; k++)
                        out[k] = contexts[t]->detect(sim.good, model.faults[list[k]]);
                }
            });
        for (auto &thread : pool) thread.join();
    }
};

struct PatternSet {
    int width = 0;
    vector<vector<Word>> blocks;  // per block, one word per free source
    vector<int> count;            // patterns used in each block
    int total() const
    {
        int n = 0;
        for (int c : count) n += c;
        return n;
    }
};

static void append_pattern(PatternSet &set, const vector<Word> &block, int bit)
{
    if (set.blocks.empty() || set.count.back() == 64) {
        set.blocks.emplace_back(set.width, 0);
        set.count.push_back(0);
    }
    int slot = set.count.back()++;
    vector<Word> &target = set.blocks.back();
    for (int i = 0; i < set.width; i++)
        target[i] |= ((block[i] >> bit) & 1) << slot;
}

static Word used_mask(int count)
{
    return count == 64 ? ~0ull : ((1ull << count) - 1);
}

// main flow

struct Options {
    string model, out, patterns_in;
    std::map<string, int> held;
    string chain_test_input;
    int threads = 4;
    int max_blocks = 1024;
    int quiet_blocks = 8;
    long conflict_limit = 20000;
    uint64_t seed = 1;
    bool check = false;
    int solver_check = 200;
    string running_clock = "clk";
};

static void write_patterns(const string &path, Model &model, Simulator &sim, const PatternSet &set)
{
    FILE *out = fopen(path.c_str(), "w");
    if (!out) fail("cannot write " + path);
    fprintf(out, "# inputs %zu\n", sim.free_sources.size());
    for (int net : sim.free_sources)
        fprintf(out, "i %s %s\n", model.source_kind[net] == SRC_PPI ? "ppi" : "pi", model.source_label[net].c_str());
    for (size_t k = 0; k < model.observed.size(); k++)
        fprintf(out, "o %s %s\n", model.observed_kind[k] ? "ppo" : "po", model.observed_label[k].c_str());
    int index = 0;
    string load, response;
    for (size_t b = 0; b < set.blocks.size(); b++) {
        Block block{set.blocks[b]};
        sim.simulate(block);
        for (int bit = 0; bit < set.count[b]; bit++) {
            load.assign(sim.free_sources.size(), '0');
            for (size_t i = 0; i < sim.free_sources.size(); i++)
                if ((set.blocks[b][i] >> bit) & 1) load[i] = '1';
            response.assign(model.observed.size(), 'X');
            for (size_t k = 0; k < model.observed.size(); k++) {
                const Value &v = sim.good[model.observed[k]];
                if ((v.one >> bit) & 1) response[k] = '1';
                else if ((v.zero >> bit) & 1) response[k] = '0';
            }
            fprintf(out, "p %d %s %s\n", index++, load.c_str(), response.c_str());
        }
    }
    fclose(out);
}

// good-machine responses of a written pattern set against this model
static int check_patterns(Model &model, Frame &frame, const string &path)
{
    Simulator sim(model, frame);
    std::ifstream in(path);
    if (!in) fail("cannot read " + path);
    std::unordered_map<string, int> input_index, observed_index;
    for (size_t i = 0; i < sim.free_sources.size(); i++)
        input_index[model.source_label[sim.free_sources[i]]] = i;
    for (size_t k = 0; k < model.observed.size(); k++)
        observed_index[model.observed_label[k]] = k;
    vector<int> input_map, observed_map;
    vector<std::pair<int, string>> patterns;
    vector<string> loads, responses;
    string line;
    while (std::getline(in, line)) {
        std::istringstream s(line);
        string tag, kind, name;
        s >> tag;
        if (tag == "i") {
            s >> kind >> name;
            auto found = input_index.find(name);
            if (found == input_index.end()) fail("the model has no input " + name);
            input_map.push_back(found->second);
        } else if (tag == "o") {
            s >> kind >> name;
            auto found = observed_index.find(name);
            if (found == observed_index.end()) fail("the model has no observed point " + name);
            observed_map.push_back(found->second);
        } else if (tag == "p") {
            int index;
            string load, response;
            s >> index >> load >> response;
            loads.push_back(load);
            responses.push_back(response);
        }
    }
    if (input_map.size() != sim.free_sources.size())
        fail("the pattern set has " + std::to_string(input_map.size()) + " inputs, the model " +
             std::to_string(sim.free_sources.size()));
    long mismatches = 0, compared = 0;
    int failing_patterns = 0;
    string first;
    for (size_t start = 0; start < loads.size(); start += 64) {
        Block block;
        block.bits.assign(sim.free_sources.size(), 0);
        size_t end = std::min(loads.size(), start + 64);
        for (size_t p = start; p < end; p++)
            for (size_t i = 0; i < input_map.size(); i++)
                if (loads[p][i] == '1') block.bits[input_map[i]] |= 1ull << (p - start);
        sim.simulate(block);
        for (size_t p = start; p < end; p++) {
            bool failed = false;
            for (size_t k = 0; k < observed_map.size(); k++) {
                char expected = responses[p][k];
                if (expected == 'X') continue;
                const Value &v = sim.good[model.observed[observed_map[k]]];
                int bit = p - start;
                char got = (v.one >> bit) & 1 ? '1' : (v.zero >> bit) & 1 ? '0' : 'X';
                compared++;
                if (got != expected) {
                    mismatches++;
                    failed = true;
                    if (first.empty())
                        first = "pattern " + std::to_string(p) + " at " + model.observed_label[observed_map[k]] +
                                ": expected " + expected + ", simulated " + got;
                }
            }
            failing_patterns += failed;
        }
    }
    printf("atpg check: %zu patterns, %ld responses compared, %ld mismatches in %d patterns\n", loads.size(),
           compared, mismatches, failing_patterns);
    if (mismatches) {
        printf("atpg check: first mismatch: %s\n", first.c_str());
        printf("atpg check: FAIL\n");
        return 1;
    }
    printf("atpg check: PASS\n");
    return 0;
}

int main(int argc, char **argv)
{
    setvbuf(stdout, nullptr, _IOLBF, 0);
    Options options;
    for (int i = 1; i < argc; i++) {
        string arg = argv[i];
        auto next = [&]() -> string {
            if (i + 1 >= argc) fail("missing value after " + arg);
            return argv[++i];
        };
        if (arg == "--model") options.model = next();
        else if (arg == "--out") options.out = next();
        else if (arg == "--hold") {
            string item = next();
            size_t eq = item.find('=');
            if (eq == string::npos) fail("--hold takes NAME=VALUE");
            options.held[item.substr(0, eq)] = atoi(item.c_str() + eq + 1);
        } else if (arg == "--chain-test") options.chain_test_input = next();
        else if (arg == "--threads") options.threads = atoi(next().c_str());
        else if (arg == "--max-blocks") options.max_blocks = atoi(next().c_str());
        else if (arg == "--conflicts") options.conflict_limit = atol(next().c_str());
        else if (arg == "--running-clock") options.running_clock = next();
        else if (arg == "--solver-check") options.solver_check = atoi(next().c_str());
        else if (arg == "--seed") options.seed = strtoull(next().c_str(), nullptr, 10);
        else if (arg == "--check") { options.check = true; options.patterns_in = next(); }
        else fail("unknown option " + arg);
    }
    if (options.model.empty()) fail("no --model");
    auto start = std::chrono::steady_clock::now();
    Model model;
    read_model(options.model, model);
    Frame frame;
    frame.held = options.held;
    setup_frame(model, frame);
    int settled = settle_unscanned(model, frame, options.running_clock);
    if (options.check)
        return check_patterns(model, frame, options.patterns_in);
    if (options.out.empty()) fail("no --out");

    Run run(model, frame, options.threads);
    Simulator &sim = run.sim;
    int free_count = sim.free_sources.size();
    printf("atpg: %d nets, %zu nodes, %d levels, %d free inputs, %zu observed points, %zu faults (%.1f s)\n",
           model.net_count, model.nodes.size(), model.max_level + 1, free_count, model.observed.size(),
           model.faults.size(), seconds_since(start));
    printf("atpg: %zu unscanned flop outputs, %d of them constant in test\n", model.unscanned.size(), settled);

    // structural classes
    Structure structure;
    analyse_structure(model, frame, structure);
    for (auto &fault : model.faults) classify_structural(model, structure, fault);
    vector<int> targets;
    for (size_t f = 0; f < model.faults.size(); f++)
        if (model.faults[f].status == UNDECIDED) targets.push_back(f);
    printf("atpg: %zu faults left after the structural classes\n", targets.size());

    // random patterns with fault dropping
    uint64_t rng = options.seed * 0x9E3779B97F4A7C15ull + 1;
    PatternSet patterns;
    patterns.width = free_count;
    int blocks_run = 0;
    vector<int> recent;
    auto random_start = std::chrono::steady_clock::now();
    vector<Word> masks;
    while (blocks_run < options.max_blocks && !targets.empty()) {
        Block block;
        block.bits.resize(free_count);
        for (auto &w : block.bits) w = random_word(rng);
        run.masks(block, targets, masks);
        blocks_run++;
        Word useful = 0;
        vector<int> left;
        int found = 0;
        for (size_t k = 0; k < targets.size(); k++) {
            if (masks[k]) {
                model.faults[targets[k]].status = DETECTED;
                useful |= masks[k] & (~masks[k] + 1);
                found++;
            } else {
                left.push_back(targets[k]);
            }
        }
        for (int bit = 0; bit < 64; bit++)
            if ((useful >> bit) & 1) append_pattern(patterns, block.bits, bit);
        targets.swap(left);
        recent.push_back(found);
        int window = 0;
        for (size_t k = recent.size() >= (size_t)options.quiet_blocks ? recent.size() - options.quiet_blocks : 0;
             k < recent.size(); k++)
            window += recent[k];
        if (recent.size() >= (size_t)options.quiet_blocks && window < options.quiet_blocks) break;
    }
    double random_time = seconds_since(random_start);
    printf("atpg: random phase: %d blocks of 64, %d patterns kept, %zu faults left (%.1f s)\n", blocks_run,
           patterns.total(), targets.size(), random_time);

    // deterministic phase, in rounds: cubes for a batch of faults, merged, filled, simulated
    auto sat_start = std::chrono::steady_clock::now();
    vector<Generator *> generators;
    for (int t = 0; t < options.threads; t++) generators.push_back(new Generator(model, frame, sim, structure));
    // The solver must find a pattern for faults that random patterns already detect.
    {
        vector<int> sample;
        for (size_t f = 0; f < model.faults.size() && (int)sample.size() < options.solver_check; f += 97)
            if (model.faults[f].status == DETECTED) sample.push_back(f);
        std::atomic<size_t> next(0);
        std::atomic<int> wrong(0), found(0);
        vector<std::thread> pool;
        for (int t = 0; t < options.threads; t++)
            pool.emplace_back([&, t]() {
                Cube cube;
                while (true) {
                    size_t i = next.fetch_add(1);
                    if (i >= sample.size()) break;
                    int result = generators[t]->generate(model.faults[sample[i]], options.conflict_limit, cube);
                    if (result == 0) wrong++;
                    if (result == 1) found++;
                }
            });
        for (auto &thread : pool) thread.join();
        printf("atpg: solver check: %d of %zu faults detected by random patterns get a pattern, %d proven "
               "untestable\n", found.load(), sample.size(), wrong.load());
        if (wrong) fail("the solver proved a detectable fault untestable");
    }
    size_t cursor = 0;
    int sat_calls = 0, sat_found = 0, sat_unsat = 0, sat_aborted = 0, missed = 0;
    vector<char> done(model.faults.size(), 0);
    while (cursor < targets.size()) {
        vector<int> batch;
        while (cursor < targets.size() && batch.size() < (size_t)options.threads * 16) {
            int f = targets[cursor++];
            if (model.faults[f].status == UNDECIDED) batch.push_back(f);
        }
        if (batch.empty()) break;
        vector<Cube> cubes(batch.size());
        vector<int> results(batch.size());
        std::atomic<size_t> next(0);
        vector<std::thread> pool;
        for (int t = 0; t < options.threads; t++)
            pool.emplace_back([&, t]() {
                while (true) {
                    size_t i = next.fetch_add(1);
                    if (i >= batch.size()) break;
                    results[i] = generators[t]->generate(model.faults[batch[i]], options.conflict_limit, cubes[i]);
                }
            });
        for (auto &thread : pool) thread.join();
        sat_calls += batch.size();

        // merge compatible cubes into patterns
        vector<vector<int8_t>> merged;
        vector<int> wanted;
        for (size_t i = 0; i < batch.size(); i++) {
            Fault &fault = model.faults[batch[i]];
            if (results[i] == 0) {
                fault.status = fault.tentative ? UNOBSERVABLE : REDUNDANT;
                if (!fault.tentative) fault.cause = "proven by the solver";
                sat_unsat++;
                continue;
            }
            if (results[i] < 0) { fault.status = ABORTED; sat_aborted++; continue; }
            sat_found++;
            wanted.push_back(batch[i]);
            bool placed = false;
            for (auto &pattern : merged) {
                bool fits = true;
                for (auto &bit : cubes[i].bits)
                    if (pattern[bit.first] >= 0 && pattern[bit.first] != bit.second) { fits = false; break; }
                if (!fits) continue;
                for (auto &bit : cubes[i].bits) pattern[bit.first] = bit.second;
                placed = true;
                break;
            }
            if (!placed && merged.size() < 64) {
                merged.emplace_back(free_count, -1);
                for (auto &bit : cubes[i].bits) merged.back()[bit.first] = bit.second;
            } else if (!placed) {
                fault.status = UNDECIDED;
                targets.push_back(batch[i]);
                wanted.pop_back();
                sat_found--;
            }
        }
        if (merged.empty()) continue;
        Block block;
        block.bits.assign(free_count, 0);
        for (int i = 0; i < free_count; i++) {
            Word w = random_word(rng);
            for (size_t p = 0; p < merged.size(); p++) {
                int8_t v = merged[p][i];
                if (v >= 0) w = (w & ~(1ull << p)) | ((Word)v << p);
            }
            block.bits[i] = w;
        }
        for (int f : wanted) done[f] = 1;
        vector<int> live;
        for (int f : targets)
            if (model.faults[f].status == UNDECIDED && !done[f]) live.push_back(f);
        for (int f : wanted) live.push_back(f);
        run.masks(block, live, masks);
        Word useful = 0;
        Word in_use = used_mask(merged.size());
        for (size_t k = 0; k < live.size(); k++) {
            Word m = masks[k] & in_use;
            Fault &fault = model.faults[live[k]];
            if (m) {
                fault.status = DETECTED;
                useful |= m & (~m + 1);
            } else if (k >= live.size() - wanted.size()) {
                // a cube that relied on an unknown value
                fault.status = ABORTED;
                fault.cause = "pattern not confirmed by simulation";
                missed++;
            }
        }
        for (int bit = 0; bit < 64; bit++)
            if ((useful >> bit) & 1) append_pattern(patterns, block.bits, bit);
    }
    double build_seconds = 0, solve_seconds = 0;
    long conflicts = 0, cone_nets = 0, cone_calls = 0;
    for (auto *g : generators) {
        build_seconds += g->build_seconds;
        solve_seconds += g->solve_seconds;
        conflicts += g->conflicts;
        cone_nets += g->cone_nets;
        cone_calls += g->cone_calls;
        delete g;
    }
    double sat_time = seconds_since(sat_start);
    printf("atpg: solver: %ld cones of %ld nets on average, %.1f s building them, %.1f s solving, %ld conflicts, "
           "over all threads\n", cone_calls, cone_calls ? cone_nets / cone_calls : 0, build_seconds, solve_seconds,
           conflicts);
    printf("atpg: deterministic phase: %d faults tried, %d patterns found, %d proven untestable, %d aborted, "
           "%d not confirmed (%.1f s)\n", sat_calls, sat_found, sat_unsat, sat_aborted, missed, sat_time);

    // reverse-order compaction over every detected fault
    auto compact_start = std::chrono::steady_clock::now();
    int before = patterns.total();
    vector<int> detected;
    for (size_t f = 0; f < model.faults.size(); f++)
        if (model.faults[f].status == DETECTED) detected.push_back(f);
    {
        PatternSet reversed;
        reversed.width = free_count;
        for (int b = patterns.blocks.size() - 1; b >= 0; b--)
            for (int bit = patterns.count[b] - 1; bit >= 0; bit--)
                append_pattern(reversed, patterns.blocks[b], bit);
        PatternSet kept;
        kept.width = free_count;
        vector<int> left = detected;
        for (size_t b = 0; b < reversed.blocks.size() && !left.empty(); b++) {
            run.masks(Block{reversed.blocks[b]}, left, masks);
            Word useful = 0;
            vector<int> still;
            for (size_t k = 0; k < left.size(); k++) {
                Word m = masks[k] & used_mask(reversed.count[b]);
                if (m) useful |= m & (~m + 1);
                else still.push_back(left[k]);
            }
            left.swap(still);
            for (int bit = 0; bit < reversed.count[b]; bit++)
                if ((useful >> bit) & 1) append_pattern(kept, reversed.blocks[b], bit);
        }
        if (!left.empty()) fail(std::to_string(left.size()) + " detected faults lost in compaction");
        patterns = kept;
    }
    double compact_time = seconds_since(compact_start);

    // Final fault simulation of the kept set over every fault. A detected fault must be found again,
    // and a fault called untestable must not be found at all.
    auto final_start = std::chrono::steady_clock::now();
    vector<int> before_status(model.faults.size());
    vector<int> left;
    for (size_t f = 0; f < model.faults.size(); f++) {
        before_status[f] = model.faults[f].status;
        left.push_back(f);
    }
    vector<char> found(model.faults.size(), 0);
    for (size_t b = 0; b < patterns.blocks.size() && !left.empty(); b++) {
        run.masks(Block{patterns.blocks[b]}, left, masks);
        vector<int> still;
        for (size_t k = 0; k < left.size(); k++) {
            if (masks[k] & used_mask(patterns.count[b])) found[left[k]] = 1;
            else still.push_back(left[k]);
        }
        left.swap(still);
    }
    for (size_t f = 0; f < model.faults.size(); f++) {
        Fault &fault = model.faults[f];
        int s = before_status[f];
        if (s == DETECTED && !found[f]) fail("fault " + fault.label + " lost its detection");
        if ((s == TIED || s == UNOBSERVABLE || s == REDUNDANT) && found[f])
            fail("fault " + fault.label + " was called untestable (" + fault.cause + ") and is detected");
        if (found[f]) fault.status = DETECTED;
    }
    double final_time = seconds_since(final_start);
    printf("atpg: compaction %d to %d patterns (%.1f s), final fault simulation %.1f s\n", before,
           patterns.total(), compact_time, final_time);

    // chain test: shift cycles with scan_en at 1 on what capture left undetected
    int chain_blocks = 0;
    if (!options.chain_test_input.empty()) {
        Frame shift;
        shift.held = options.held;
        shift.held[options.chain_test_input] = 1;
        setup_frame(model, shift);
        settle_unscanned(model, shift, options.running_clock);
        Run shift_run(model, shift, options.threads);
        vector<int> left;
        for (size_t f = 0; f < model.faults.size(); f++)
            if (model.faults[f].status != DETECTED) left.push_back(f);
        for (chain_blocks = 0; chain_blocks < 16 && !left.empty(); chain_blocks++) {
            Block block;
            block.bits.resize(shift_run.sim.free_sources.size());
            for (auto &w : block.bits) w = random_word(rng);
            shift_run.masks(block, left, masks);
            vector<int> still;
            for (size_t k = 0; k < left.size(); k++) {
                if (masks[k]) model.faults[left[k]].status = CHAIN;
                else still.push_back(left[k]);
            }
            left.swap(still);
        }
    }

    // report
    long total = 0, total_weight = 0;
    long counts[7] = {0}, weights[7] = {0};
    std::map<string, std::pair<long, long>> classes;
    for (auto &fault : model.faults) {
        total++;
        total_weight += fault.weight;
        counts[fault.status]++;
        weights[fault.status] += fault.weight;
        if (fault.status == TIED || fault.status == UNOBSERVABLE || fault.status == REDUNDANT ||
            fault.status == ABORTED || fault.status == UNDECIDED) {
            string key = string(status_names[fault.status]) + (fault.cause.empty() ? "" : ", " + fault.cause);
            classes[key].first++;
            classes[key].second += fault.weight;
        }
    }
    long detected_count = counts[DETECTED] + counts[CHAIN];
    long untestable = counts[TIED] + counts[UNOBSERVABLE] + counts[REDUNDANT];
    FILE *report = fopen((options.out + "/report.txt").c_str(), "w");
    if (!report) fail("cannot write " + options.out + "/report.txt");
    auto both = [&](const char *format, auto... values) {
        printf(format, values...);
        fprintf(report, format, values...);
    };
    both("atpg: collapsed stuck-at faults %ld (uncollapsed %ld)\n", total, total_weight);
    for (int s : {DETECTED, CHAIN, TIED, UNOBSERVABLE, REDUNDANT, ABORTED, UNDECIDED})
        both("atpg:   %-28s %7ld  (uncollapsed %ld)\n", status_names[s], counts[s], weights[s]);
    both("atpg: untestable and aborted faults by class\n");
    for (auto &item : classes)
        both("atpg:   %-62s %7ld  (uncollapsed %ld)\n", item.first.c_str(), item.second.first, item.second.second);
    both("atpg: fault coverage %.2f%%, test coverage %.2f%% (capture alone: %.2f%% and %.2f%%)\n",
         100.0 * detected_count / total, 100.0 * detected_count / (total - untestable),
         100.0 * counts[DETECTED] / total, 100.0 * counts[DETECTED] / (total - untestable));
    both("atpg: patterns %d after compaction, chain test %d blocks of shift cycles\n", patterns.total(),
         chain_blocks);
    both("atpg: run time %.1f s (random %.1f s, deterministic %.1f s)\n", seconds_since(start), random_time,
         sat_time);
    fclose(report);

    FILE *list = fopen((options.out + "/faults.txt").c_str(), "w");
    for (auto &fault : model.faults)
        if (fault.status != DETECTED)
            fprintf(list, "%s sa%d %s%s%s\n", fault.label.c_str(), fault.value, status_names[fault.status],
                    fault.cause.empty() ? "" : ", ", fault.cause.c_str());
    fclose(list);
    write_patterns(options.out + "/patterns.txt", model, sim, patterns);
    return 0;
}
