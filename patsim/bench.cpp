#include <algorithm>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <iostream>
#include <map>
#include <memory>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "Vchip.h"
#include "verilated.h"
#include "stil.h"

struct PortBit {
    const char* name;
    int input;
    void* data;
    int width;
    int bit;
};
#include "ports.h"

static FILE* record_file = nullptr;

// DPI STATE
static std::vector<int> deposit_values;
static std::vector<int> observed_values;

extern "C" int patsim_deposit(int id) {
    return id >= 0 && id < (int)deposit_values.size() ? deposit_values[id] : 2;
}

extern "C" void patsim_observe(int id, unsigned char state) {
    if (id >= 0 && id < (int)observed_values.size()) observed_values[id] = state & 1;
}

// PORT ACCESS
static void write_bit(const PortBit& port, int value) {
    if (port.width <= 8) {
        auto* data = (uint8_t*)port.data;
        *data = (*data & ~(1u << port.bit)) | ((uint8_t)value << port.bit);
    } else if (port.width <= 16) {
        auto* data = (uint16_t*)port.data;
        *data = (*data & ~(1u << port.bit)) | ((uint16_t)value << port.bit);
    } else if (port.width <= 32) {
        auto* data = (uint32_t*)port.data;
        *data = (*data & ~(1u << port.bit)) | ((uint32_t)value << port.bit);
    } else if (port.width <= 64) {
        auto* data = (uint64_t*)port.data;
        *data = (*data & ~(1ull << port.bit)) | ((uint64_t)value << port.bit);
    } else {
        auto* data = (uint32_t*)port.data + port.bit / 32;
        *data = (*data & ~(1u << (port.bit % 32))) | ((uint32_t)value << (port.bit % 32));
    }
}

static int read_bit(const PortBit& port) {
    if (port.width <= 8) return (*(uint8_t*)port.data >> port.bit) & 1;
    if (port.width <= 16) return (*(uint16_t*)port.data >> port.bit) & 1;
    if (port.width <= 32) return (*(uint32_t*)port.data >> port.bit) & 1;
    if (port.width <= 64) return (*(uint64_t*)port.data >> port.bit) & 1;
    return (((uint32_t*)port.data)[port.bit / 32] >> (port.bit % 32)) & 1;
}

// OPTIONS
struct Options {
    std::vector<std::string> stils;
    std::string sequential, jobs;
    std::vector<std::string> masks;
    std::string unmasked = "unexplained"; // cause counted for an X that no masks file names
    std::string mode = "direct";        // direct, serial, sequence
    long serial_count = -1;
    std::set<long> patterns;
    int fault = 0;
    int seed = 1;
    double timeout = 3600;
    int pre_shifts = 4;
    std::string window = "capture";     // capture, always or delay
    std::string delay_clock = "clk";    // port whose rising edge refreshes delay sites
    int show = 20;
    bool stop_first = false;
    std::string record;                 // write every strobed value here
};

struct Failure {
    std::string message;
};

struct Mismatch {
    std::string set;
    long pattern;
    std::string strobe;
    char expected, got;
};

struct Result {
    long patterns = 0, strobes = 0, mismatches = 0, carried = 0;
    std::map<std::string, long> masked;
    std::vector<Mismatch> first;
    std::vector<std::string> unexplained;
};

// MASKS
static void read_masks(const std::string& path, std::map<std::string, std::string>& masks) {
    std::ifstream file(path);
    if (!file) throw Failure{path + " cannot be read"};
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        number++;
        if (line.empty()) continue;
        std::vector<std::string> fields;
        std::stringstream stream(line);
        std::string field;
        while (std::getline(stream, field, '\t')) fields.push_back(field);
        if (fields.size() < 4) throw Failure{path + ":" + std::to_string(number) + ": expected set, pattern, strobe, cause"};
        if (number == 1 && fields[0] == "set") continue;
        masks[fields[0] + "\t" + fields[1] + "\t" + fields[2]] = fields[3];
    }
}

static std::map<std::string, int> read_sequential(const std::string& path) {
    std::map<std::string, int> ids;
    std::ifstream file(path);
    if (!file) throw Failure{path + " cannot be read"};
    std::string line;
    std::getline(file, line);
    while (std::getline(file, line)) {
        std::stringstream stream(line);
        std::string id, name, kind;
        std::getline(stream, id, '\t');
        std::getline(stream, name, '\t');
        std::getline(stream, kind, '\t');
        ids[name] = std::stoi(id);
    }
    return ids;
}

static std::string set_name(const std::string& path) {
    std::string base = path.substr(path.find_last_of('/') + 1);
    size_t dot = base.rfind(".stil");
    return dot == std::string::npos ? base : base.substr(0, dot);
}

// RUNNER
class Runner {
  public:
    Runner(const Options& options, const Stil& stil, const std::map<std::string, int>& ids,
           const std::map<std::string, std::string>& masks, Result& result)
        : options_(options), stil_(stil), masks_(masks), result_(result), set_(set_name(stil.path)) {
        context_ = std::make_unique<VerilatedContext>();
        context_->randReset(2);
        context_->randSeed(options.seed);
        const char* argv[] = {"bench"};
        context_->commandArgs(1, argv);
        model_ = std::make_unique<Vchip>(context_.get());
        ports_ = port_table(model_.get());
        for (auto& signal : stil.signals) {
            int found = -1;
            for (size_t k = 0; k < ports_.size(); k++)
                if (signal.name == ports_[k].name) found = (int)k;
            if (found < 0) throw Failure{stil.path + ": signal " + signal.name + " is no port of the netlist"};
            if ((ports_[found].input != 0) != signal.input)
                throw Failure{stil.path + ": signal " + signal.name + " has the wrong direction"};
            port_of_.push_back(found);
        }
        wfc_.assign(stil.signals.size(), 0);
        from_data_.assign(stil.signals.size(), 0);
        assigned_.assign(stil.signals.size(), 0);

        // Scan cells, parity from scan_in
        max_length_ = 0;
        for (auto& chain : stil.chains) {
            std::vector<int> cell_ids, parity;
            int invert = 0;
            for (auto& cell : chain.cells) {
                auto found = ids.find(cell.name);
                if (found == ids.end()) throw Failure{stil.path + ": scan cell " + cell.name + " is no flop of the netlist"};
                invert ^= cell.invert;
                cell_ids.push_back(found->second);
                parity.push_back(invert);
            }
            chain_ids_.push_back(cell_ids);
            chain_parity_.push_back(parity);
            chain_out_parity_.push_back(invert ^ chain.invert_out);
            chain_in_.push_back(stil.signal_index.at(chain.scan_in));
            chain_out_.push_back(stil.signal_index.at(chain.scan_out));
            max_length_ = std::max(max_length_, chain.length);
        }
        deposit_values.assign(ids.size(), 2);
        observed_values.assign(ids.size(), 0);
        start_ = std::chrono::steady_clock::now();

        // Power-up: every input 0, then held asynchronous resets applied
        for (auto& port : ports_)
            if (port.input) write_bit(port, 0);
        model_->patsim_fault = options.fault;
        model_->patsim_window = 0;
        model_->patsim_track = 0;
        model_->patsim_load = 0;
        model_->patsim_read = 0;
        model_->eval();
        pulse_load();
        if (options.window == "always" && options.fault != 0) open_window();
        if (options.window == "delay") {
            for (size_t k = 0; k < ports_.size(); k++)
                if (options.delay_clock == ports_[k].name && ports_[k].input) delay_port_ = (int)k;
            if (delay_port_ < 0) throw Failure{"delay clock " + options.delay_clock + " is no input of the netlist"};
            track();
        }
    }

    ~Runner() { model_->final(); }

    void run() {
        // Pattern structure: a preamble, then one load_unload call per pattern and the segment after it
        const auto& top = stil_.pattern;
        std::vector<size_t> loads;
        for (size_t k = 0; k < top.size(); k++)
            if (top[k].kind == Statement::CALL && is_scan_procedure(top[k].name)) loads.push_back(k);
        bool scan = !loads.empty() && !stil_.chains.empty();
        std::string mode = options_.mode;
        if (!scan || mode == "sequence") {
            // Every statement in order, shifts serial
            execute(top, nullptr, 0);
            result_.patterns = loads.empty() ? count_labels() : (long)loads.size() - 1;
            return;
        }
        long total = (long)loads.size() - 1;
        for (size_t k = 0; k < loads[0]; k++) execute_one(top[k], nullptr, 0);
        std::vector<long> chosen;
        if (!options_.patterns.empty()) {
            for (long p : options_.patterns) {
                if (p < 0 || p >= total) throw Failure{stil_.path + ": pattern " + std::to_string(p) + " is not in the set (" + std::to_string(total) + " patterns)"};
                chosen.push_back(p);
            }
        } else {
            long count = mode == "serial" && options_.serial_count >= 0 ? std::min(options_.serial_count, total) : total;
            for (long p = 0; p < count; p++) chosen.push_back(p);
        }
        bool serial = mode == "serial";
        long previous = -2;
        for (long p : chosen) {
            pattern_ = p;
            bool chained = serial && previous == p - 1;
            // Load, with the unload of the previous pattern compared when it was applied just before
            load_unload(top[loads[p]], serial, true, chained, p - 1);
            for (size_t k = loads[p] + 1; k < loads[p + 1]; k++) execute_one(top[k], nullptr, 0);
            bool next_chosen = std::find(chosen.begin(), chosen.end(), p + 1) != chosen.end();
            if (!(serial && next_chosen)) load_unload(top[loads[p + 1]], serial, false, true, p);
            result_.patterns++;
            previous = p;
            if (options_.stop_first && result_.mismatches) return;
        }
    }

  private:
    bool is_scan_procedure(const std::string& name) const {
        auto found = stil_.procedures.find(name);
        if (found == stil_.procedures.end()) return false;
        for (auto& statement : found->second)
            if (statement.kind == Statement::SHIFT) return true;
        return false;
    }

    long count_labels() const {
        long count = 0;
        for (auto& statement : stil_.pattern) count += !statement.label.empty();
        return count;
    }

    void check_time() {
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start_).count();
        if (seconds > options_.timeout) throw Failure{"time-out after " + std::to_string((int)seconds) + " s"};
    }

    void pulse_load() {
        model_->patsim_load = 1;
        model_->eval();
        model_->patsim_load = 0;
        model_->eval();
        if (model_->patsim_window) track();
    }

    // Transition fault sites record what their pin has seen since the window opened. A delay site takes its pin
    // on the rising edge of patsim_track and passes it to its held value on the falling edge.
    void track() {
        model_->patsim_track = 1;
        model_->eval();
        model_->patsim_track = 0;
        model_->eval();
    }

    void open_window() {
        model_->patsim_window = 0;
        track();
        model_->patsim_window = 1;
        model_->eval();
    }

    void observe() {
        model_->patsim_read = 1;
        model_->eval();
        model_->patsim_read = 0;
        model_->eval();
    }

    // Parameter data of a Call, by signal. A signal can take data from several groups of one Call (the
    // changing inputs of a transition pattern are in "_pi" and in "_change_clk"), so every group keeps its own.
    struct Parameter {
        std::string group;
        std::string data;
        size_t used = 0;
    };
    using Parameters = std::map<int, std::vector<Parameter>>;

    Parameters parameters_of(const Statement& call) {
        Parameters parameters;
        for (auto& assignment : call.assignments) {
            if (assignment.signals.size() == 1) {
                parameters[assignment.signals[0]].push_back({assignment.name, assignment.data, 0});
            } else {
                // Group data is split into one string per signal, a character each per use
                size_t width = assignment.signals.size();
                if (assignment.data.size() % width)
                    throw Failure{stil_.path + ":" + std::to_string(call.line) + ": group data of " +
                                  std::to_string(assignment.data.size()) + " characters for " + std::to_string(width) + " signals"};
                for (size_t k = 0; k < width; k++) {
                    std::string data;
                    for (size_t r = k; r < assignment.data.size(); r += width) data += assignment.data[r];
                    parameters[assignment.signals[k]].push_back({assignment.name, data, 0});
                }
            }
        }
        return parameters;
    }

    void execute(const std::vector<Statement>& body, Parameters* parameters, int depth) {
        for (auto& statement : body) {
            if (stopped_) return;
            execute_one(statement, parameters, depth);
        }
    }

    void execute_one(const Statement& statement, Parameters* parameters, int depth) {
        switch (statement.kind) {
        case Statement::W:
            table_ = &stil_.tables.at(statement.name);
            break;
        case Statement::V:
            vector(statement, parameters, true);
            break;
        case Statement::C:
            vector(statement, parameters, false);
            break;
        case Statement::CALL: {
            auto found = stil_.procedures.find(statement.name);
            if (found == stil_.procedures.end()) throw Failure{stil_.path + ": unknown procedure " + statement.name};
            if (is_scan_procedure(statement.name)) {
                load_unload(statement, true, true, true, pattern_ - 1);
                pattern_++;
                break;
            }
            Parameters call = parameters_of(statement);
            capture(found->second, call);
            break;
        }
        case Statement::SHIFT:
            throw Failure{stil_.path + ":" + std::to_string(statement.line) + ": Shift outside a procedure"};
        case Statement::LOOP:
            for (long k = 0; k < statement.count; k++) execute(statement.body, parameters, depth + 1);
            break;
        case Statement::STOP:
            stopped_ = true;
            break;
        }
    }

    // A capture procedure. With two pulse vectors, the transition window opens at the first and closes after the second.
    void capture(const std::vector<Statement>& body, Parameters& call) {
        std::vector<size_t> pulses;
        const Table* table = table_;
        for (size_t k = 0; k < body.size(); k++) {
            if (body[k].kind == Statement::W) table = &stil_.tables.at(body[k].name);
            if (body[k].kind == Statement::V && is_pulse(body[k], table)) pulses.push_back(k);
        }
        bool windowed = options_.window == "capture" && options_.fault != 0 && pulses.size() >= 2;
        for (size_t k = 0; k < body.size(); k++) {
            if (windowed && k == pulses.front()) open_window();
            execute_one(body[k], &call, 1);
            if (windowed && k == pulses.back()) {
                model_->patsim_window = 0;
                model_->eval();
            }
        }
    }

    bool returns_to_start(int signal, char wfc) const {
        for (auto& [name, table] : stil_.tables) {
            auto wave = table.waves.find(signal);
            if (wave == table.waves.end() || !wave->second.count(wfc)) continue;
            const auto& events = wave->second.at(wfc);
            return events.size() >= 2 && events.front().code == events.back().code;
        }
        return false;
    }

    bool is_pulse(const Statement& statement, const Table* table) const {
        if (!table) return false;
        for (auto& assignment : statement.assignments) {
            for (size_t k = 0; k < assignment.signals.size(); k++) {
                int signal = assignment.signals[k];
                if (!stil_.signals[signal].input) continue;
                char wfc = assignment.data.size() == assignment.signals.size() ? assignment.data[k] : assignment.data[0];
                auto wave = table->waves.find(signal);
                if (wave == table->waves.end()) continue;
                auto events = wave->second.find(wfc);
                if (events == wave->second.end()) continue;
                // A pulse rises and falls again within the period
                bool rises = false, falls_after = false;
                for (auto& event : events->second) {
                    if (event.code == 'U') rises = true;
                    if (event.code == 'D' && rises) falls_after = true;
                }
                if (falls_after) return true;
            }
        }
        return false;
    }

    // With data from one group only, that group serves every reference to the signal
    char take(Parameters* parameters, int signal, const std::string& group, const Statement& statement) {
        std::string where = stil_.path + ":" + std::to_string(statement.line) + ": ";
        if (!parameters) throw Failure{where + "'#' outside a procedure"};
        auto found = parameters->find(signal);
        Parameter* parameter = nullptr;
        if (found != parameters->end()) {
            if (found->second.size() == 1) parameter = &found->second[0];
            for (auto& candidate : found->second)
                if (candidate.group == group) parameter = &candidate;
        }
        if (!parameter || parameter->used >= parameter->data.size())
            throw Failure{where + "no data left for " + stil_.signals[signal].name + " in " + group};
        return parameter->data[parameter->used++];
    }

    static const std::string& data_of(const Parameters::const_iterator& found) { return found->second.front().data; }

    void set_data(Parameters& parameters, int signal, const std::string& data) {
        auto& list = parameters[signal];
        if (list.empty()) list.push_back({stil_.signals[signal].name, data, 0});
        for (auto& parameter : list) {
            parameter.data = data;
            parameter.used = 0;
        }
    }

    // One vector: update the waveform characters, then play the events of the current table in time order
    void vector(const Statement& statement, Parameters* parameters, bool cycle, const std::vector<std::string>* strobe_names = nullptr) {
        std::fill(from_data_.begin(), from_data_.end(), 0);
        std::fill(assigned_.begin(), assigned_.end(), 0);
        for (auto& assignment : statement.assignments) {
            for (int signal : assignment.signals) assigned_[signal] = 1;
            const std::string& data = assignment.data;
            size_t width = assignment.signals.size();
            if (data == "#" || data == "%") {
                for (int signal : assignment.signals) {
                    wfc_[signal] = take(parameters, signal, assignment.name, statement);
                    from_data_[signal] = 1;
                }
            } else if (data.size() == width) {
                for (size_t k = 0; k < width; k++) {
                    int signal = assignment.signals[k];
                    bool parameter = data[k] == '#' || data[k] == '%';
                    wfc_[signal] = parameter ? take(parameters, signal, assignment.name, statement) : data[k];
                    from_data_[signal] = parameter || !parameters;
                }
            } else {
                throw Failure{stil_.path + ":" + std::to_string(statement.line) + ": " + std::to_string(data.size()) +
                              " characters for " + std::to_string(width) + " signals"};
            }
        }
        if (!cycle) return;
        play(statement, strobe_names);

        // Output data from a parameter is strobed in its own vector only, never again in the vectors after it
        for (size_t signal = 0; signal < wfc_.size(); signal++)
            if (from_data_[signal] && parameters && !stil_.signals[signal].input) wfc_[signal] = 0;
    }

    void play(const Statement& statement, const std::vector<std::string>* strobe_names) {
        if (!table_) throw Failure{stil_.path + ":" + std::to_string(statement.line) + ": vector before any WaveformTable"};
        check_time();
        struct Timed {
            double time;
            int signal;
            char code;
            char wfc;
        };
        std::vector<Timed> events;
        for (size_t signal = 0; signal < wfc_.size(); signal++) {
            char wfc = wfc_[signal];
            if (!wfc) continue;
            auto wave = table_->waves.find((int)signal);
            if (wave == table_->waves.end() || !wave->second.count(wfc)) {
                // A character carried over from an earlier table that this table lacks leaves the pin as it is.
                // It must be one that ends where it starts (a pulse), and is counted.
                if (!assigned_[signal] && stil_.signals[signal].input && returns_to_start(signal, wfc)) {
                    result_.carried++;
                    continue;
                }
                throw Failure{stil_.path + ":" + std::to_string(statement.line) + ": waveform '" + std::string(1, wfc) +
                              "' of " + stil_.signals[signal].name + " is not in table " + table_->name};
            }
            // An X strobe counts as a mask once, and only when the waveform compares nothing
            const auto& list = wave->second.at(wfc);
            bool compares = false;
            for (auto& event : list) compares |= event.code == 'L' || event.code == 'H' || event.code == 'T';
            for (size_t e = 0; e < list.size(); e++) {
                char code = list[e].code;
                if (code == 'X' && (compares || e + 1 != list.size())) code = '-';
                events.push_back({list[e].time, (int)signal, code, wfc});
            }
        }
        std::stable_sort(events.begin(), events.end(), [](const Timed& a, const Timed& b) { return a.time < b.time; });
        size_t k = 0;
        while (k < events.size()) {
            double time = events[k].time;
            size_t end = k;
            while (end < events.size() && events[end].time == time) end++;
            // Strobes see the values before the drives of the same instant
            for (size_t e = k; e < end; e++) {
                const Timed& event = events[e];
                if (event.code != 'L' && event.code != 'H' && event.code != 'X' && event.code != 'T') continue;
                std::string name = strobe_names ? (*strobe_names)[event.signal] : std::string();
                // Only X from pattern data counts as a mask, not the constant X of a procedure
                if (event.code == 'X' && !from_data_[event.signal]) continue;
                strobe(stil_.signals[event.signal].name, name, event.code, read_bit(ports_[port_of_[event.signal]]));
            }
            // Delay sites sample their pins before a rising delay clock and hold them after its edge
            bool delay_edge = false;
            for (size_t e = k; e < end && delay_port_ >= 0; e++)
                delay_edge |= events[e].code == 'U' && port_of_[events[e].signal] == delay_port_ &&
                              !read_bit(ports_[delay_port_]);
            if (delay_edge) {
                model_->patsim_track = 1;
                model_->eval();
            }
            bool driven = false;
            for (size_t e = k; e < end; e++) {
                const Timed& event = events[e];
                if (event.code == 'D' || event.code == 'U') {
                    write_bit(ports_[port_of_[event.signal]], event.code == 'U');
                    driven = true;
                } else if (event.code == 'N' || event.code == 'Z') {
                    throw Failure{stil_.path + ": event " + std::string(1, event.code) + " on " + stil_.signals[event.signal].name + " is not supported"};
                }
            }
            if (driven) {
                model_->eval();
                if (model_->patsim_window) track();
            }
            if (delay_edge) {
                model_->patsim_track = 0;
                model_->eval();
            }
            k = end;
        }
    }

    // name: the strobe as masks.tsv knows it (a port or, for scan data, the cell), empty for the port
    void strobe(const std::string& port, const std::string& name, char expected, int got) {
        std::string strobe_name = name.empty() ? port : name;
        if (record_file && name != "-")
            std::fprintf(record_file, "%ld\t%s\t%d\n", pattern_for_strobe_, strobe_name.c_str(), got);
        if (expected == 'X') {
            if (name == "-") return;
            long pattern = pattern_for_strobe_;
            auto found = masks_.find(set_ + "\t" + std::to_string(pattern) + "\t" + strobe_name);
            if (found == masks_.end()) {
                result_.masked[options_.unmasked]++;
                if (options_.unmasked == "unexplained" && (int)result_.unexplained.size() < options_.show)
                    result_.unexplained.push_back(set_ + " pattern " + std::to_string(pattern) + " " + strobe_name);
            } else {
                result_.masked[found->second]++;
            }
            return;
        }
        if (expected == 'T') throw Failure{stil_.path + ": tristate strobe on " + port};
        result_.strobes++;
        if ((expected == 'H') != (got == 1)) {
            result_.mismatches++;
            if ((int)result_.first.size() < options_.show)
                result_.first.push_back({set_, pattern_for_strobe_, strobe_name, expected, got ? 'H' : 'L'});
        }
    }

    // LOAD AND UNLOAD
    void load_unload(const Statement& call, bool serial, bool load, bool compare, long unload_pattern) {
        const auto& body = stil_.procedures.at(call.name);
        Parameters parameters = parameters_of(call);
        std::vector<std::string> loads(stil_.chains.size()), unloads(stil_.chains.size());
        for (size_t c = 0; c < stil_.chains.size(); c++) {
            const ScanChain& chain = stil_.chains[c];
            auto in = parameters.find(chain_in_[c]);
            auto out = parameters.find(chain_out_[c]);
            if (in != parameters.end()) loads[c] = pad(data_of(in), chain.length, '0', true, call);
            if (out != parameters.end()) unloads[c] = pad(data_of(out), chain.length, 'X', false, call);
        }
        pattern_for_strobe_ = unload_pattern;
        for (auto& statement : body) {
            if (statement.kind != Statement::SHIFT) {
                execute_one(statement, &parameters, 1);
                continue;
            }
            if (serial) {
                shift_serial(statement, parameters, loads, unloads, load, compare && unload_pattern >= 0);
            } else {
                if (compare && unload_pattern >= 0) unload_direct(unloads);
                if (load) load_direct(statement, parameters, loads);
            }
        }
        pattern_for_strobe_ = pattern_;
    }

    std::string pad(const std::string& data, int length, char fill, bool left, const Statement& call) {
        if ((int)data.size() == max_length_) return data;
        if ((int)data.size() != length)
            throw Failure{stil_.path + ":" + std::to_string(call.line) + ": scan data of " + std::to_string(data.size()) +
                          " characters for a chain of " + std::to_string(length)};
        std::string padding(max_length_ - length, fill);
        return left ? padding + data : data + padding;
    }

    void shift_serial(const Statement& shift, Parameters& parameters, const std::vector<std::string>& loads,
                      const std::vector<std::string>& unloads, bool load, bool compare) {
        // Scan data drive and strobe through the procedure's '#' with one character per cycle
        std::vector<std::string> names(stil_.signals.size());
        for (int cycle = 0; cycle < max_length_; cycle++) {
            Parameters step = parameters;
            for (size_t c = 0; c < stil_.chains.size(); c++) {
                const ScanChain& chain = stil_.chains[c];
                char in = load && !loads[c].empty() ? loads[c][cycle] : '0';
                char out = compare && !unloads[c].empty() ? unloads[c][cycle] : 'X';
                set_data(step, chain_in_[c], std::string(1, in));
                set_data(step, chain_out_[c], std::string(1, out));
                int position = chain.length - 1 - cycle;
                names[chain_out_[c]] = position >= 0 && compare && !unloads[c].empty() ? chain.cells[position].name : "-";
            }
            for (auto& statement : shift.body) {
                if (statement.kind != Statement::V) throw Failure{stil_.path + ": only vectors are supported in Shift"};
                vector(statement, &step, true, &names);
            }
            if (options_.stop_first && result_.mismatches) return;
        }
    }

    void unload_direct(const std::vector<std::string>& unloads) {
        observe();
        for (size_t c = 0; c < stil_.chains.size(); c++) {
            if (unloads[c].empty()) continue;
            const ScanChain& chain = stil_.chains[c];
            for (int cycle = 0; cycle < chain.length; cycle++) {
                int position = chain.length - 1 - cycle;
                int state = observed_values[chain_ids_[c][position]];
                int pin = state ^ chain_parity_[c][position] ^ chain_out_parity_[c];
                strobe(chain.scan_out, chain.cells[position].name, unloads[c][cycle], pin);
            }
        }
    }

    void load_direct(const Statement& shift, Parameters& parameters, const std::vector<std::string>& loads) {
        // A few shift cycles first, so that cells outside the chains see the shift clocks as in a serial load
        std::vector<std::string> names(stil_.signals.size(), "-");
        std::vector<std::string> nothing(stil_.chains.size());
        for (int cycle = 0; cycle < std::min(options_.pre_shifts, max_length_); cycle++) {
            Parameters step = parameters;
            for (size_t c = 0; c < stil_.chains.size(); c++) {
                set_data(step, chain_in_[c], "0");
                set_data(step, chain_out_[c], "X");
            }
            for (auto& statement : shift.body) vector(statement, &step, true, &names);
        }
        std::fill(deposit_values.begin(), deposit_values.end(), 2);
        for (size_t c = 0; c < stil_.chains.size(); c++) {
            if (loads[c].empty()) continue;
            const ScanChain& chain = stil_.chains[c];
            for (int position = 0; position < chain.length; position++) {
                char value = loads[c][max_length_ - 1 - position];
                if (value != '0' && value != '1')
                    throw Failure{stil_.path + ": load character '" + std::string(1, value) + "' on " + chain.scan_in};
                deposit_values[chain_ids_[c][position]] = (value - '0') ^ chain_parity_[c][position];
            }
        }
        pulse_load();
        std::fill(deposit_values.begin(), deposit_values.end(), 2);
    }

    const Options& options_;
    const Stil& stil_;
    const std::map<std::string, std::string>& masks_;
    Result& result_;
    std::string set_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vchip> model_;
    std::vector<PortBit> ports_;
    int delay_port_ = -1;
    std::vector<int> port_of_;
    std::vector<char> wfc_, from_data_, assigned_;
    const Table* table_ = nullptr;
    std::vector<std::vector<int>> chain_ids_, chain_parity_;
    std::vector<int> chain_out_parity_, chain_in_, chain_out_;
    int max_length_ = 0;
    long pattern_ = 0;
    long pattern_for_strobe_ = 0;
    bool stopped_ = false;
    std::chrono::steady_clock::time_point start_;
};

// MAIN
static void usage() {
    std::cerr << "usage: bench --cells sequential.tsv --stil FILE [--stil FILE ...] [--masks masks.tsv ...]\n"
                 "             [--unmasked-cause TEXT] [--direct | --serial N | --sequence] [--patterns 0,5,9] [--fault K] [--seed S]\n"
                 "             [--window capture|always|delay] [--delay-clock PORT] [--timeout SECONDS] [--show N] [--stop-first]\n"
                 "       bench --cells sequential.tsv --jobs FILE [--masks masks.tsv] [--timeout SECONDS]\n";
}

static void print_result(const std::string& set, const Result& result) {
    long masked = 0;
    std::string causes;
    for (auto& [cause, count] : result.masked) {
        masked += count;
        causes += (causes.empty() ? "" : ", ") + cause + " " + std::to_string(count);
    }
    std::printf("set %s: %ld patterns, %ld strobes compared, %ld mismatches, %ld masked%s%s%s\n", set.c_str(),
                result.patterns, result.strobes, result.mismatches, masked, causes.empty() ? "" : " (",
                causes.c_str(), causes.empty() ? "" : ")");
    if (result.carried)
        std::printf("set %s: %ld vectors left a pulse character of an earlier table on a pin, the pin held\n",
                    set.c_str(), result.carried);
    for (auto& mismatch : result.first)
        std::printf("MISMATCH %s pattern %ld %s expected %c got %c\n", mismatch.set.c_str(), mismatch.pattern,
                    mismatch.strobe.c_str(), mismatch.expected, mismatch.got);
    for (auto& strobe : result.unexplained) std::printf("UNEXPLAINED X %s\n", strobe.c_str());
}

static std::set<long> parse_list(const std::string& text) {
    std::set<long> values;
    std::stringstream stream(text);
    std::string item;
    while (std::getline(stream, item, ',')) {
        if (item.empty() || item == "-") continue;
        size_t used = 0;
        long value = std::stol(item, &used);
        if (used != item.size()) throw Failure{"pattern list '" + text + "'"};
        values.insert(value);
    }
    return values;
}

static std::map<std::string, std::shared_ptr<Stil>> stil_cache;

static const Stil& stil_for(const std::string& path) {
    auto found = stil_cache.find(path);
    if (found != stil_cache.end()) return *found->second;
    auto stil = read_stil(path);
    stil_cache[path] = stil;
    return *stil;
}

// One line per job: name, fault, seed, STIL, mode (direct, serial, sequence), patterns (list or -), window
static int run_jobs(const Options& base, const std::map<std::string, int>& ids, const std::map<std::string, std::string>& masks) {
    std::ifstream file(base.jobs);
    if (!file) throw Failure{base.jobs + " cannot be read"};
    std::string line;
    while (std::getline(file, line)) {
        if (line.empty()) continue;
        std::stringstream stream(line);
        std::string name, fault, seed, path, mode, patterns, window;
        stream >> name >> fault >> seed >> path >> mode >> patterns >> window;
        if (window.empty()) {
            std::printf("JOB %s ERROR malformed job line\n", name.c_str());
            continue;
        }
        auto start = std::chrono::steady_clock::now();
        Options options = base;
        options.fault = std::stoi(fault);
        options.seed = std::stoi(seed);
        options.mode = mode;
        options.window = window;
        options.patterns = parse_list(patterns);
        options.stop_first = options.fault != 0;
        Result result;
        std::string status;
        try {
            const Stil& stil = stil_for(path);
            // "both": direct first, then serial when direct sees nothing, because a direct load never
            // passes the scan input and output paths outside the cells
            options.mode = mode == "both" ? "direct" : mode;
            {
                Runner runner(options, stil, ids, masks, result);
                runner.run();
            }
            if (mode == "both" && !result.mismatches) {
                options.mode = "serial";
                Result serial;
                Runner runner(options, stil, ids, masks, serial);
                runner.run();
                serial.strobes += result.strobes;
                result = serial;
            }
            status = result.mismatches ? "FAIL" : "PASS";
        } catch (const Failure& failure) {
            status = "ERROR " + failure.message;
        } catch (const StilError& error) {
            status = "ERROR " + error.message;
        }
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        std::string first = result.first.empty() ? "-" : "pattern " + std::to_string(result.first[0].pattern) + " " +
                                                             result.first[0].strobe;
        std::printf("JOB %s %s mismatches %ld strobes %ld patterns %ld seconds %.2f first %s\n", name.c_str(),
                    status.c_str(), result.mismatches, result.strobes, result.patterns, seconds, first.c_str());
        std::fflush(stdout);
    }
    return 0;
}

int main(int argc, char** argv) {
    Options options;
    try {
        for (int k = 1; k < argc; k++) {
            std::string arg = argv[k];
            auto value = [&]() -> std::string {
                if (k + 1 >= argc) throw Failure{arg + " needs a value"};
                return argv[++k];
            };
            if (arg == "--stil") options.stils.push_back(value());
            else if (arg == "--cells") options.sequential = value();
            else if (arg == "--masks") options.masks.push_back(value());
            else if (arg == "--unmasked-cause") options.unmasked = value();
            else if (arg == "--jobs") options.jobs = value();
            else if (arg == "--direct") options.mode = "direct";
            else if (arg == "--sequence") options.mode = "sequence";
            else if (arg == "--serial") {
                options.mode = "serial";
                options.serial_count = std::stol(value());
            } else if (arg == "--patterns") options.patterns = parse_list(value());
            else if (arg == "--fault") options.fault = std::stoi(value());
            else if (arg == "--seed") options.seed = std::stoi(value());
            else if (arg == "--window") options.window = value();
            else if (arg == "--delay-clock") options.delay_clock = value();
            else if (arg == "--timeout") options.timeout = std::stod(value());
            else if (arg == "--show") options.show = std::stoi(value());
            else if (arg == "--stop-first") options.stop_first = true;
            else if (arg == "--pre-shifts") options.pre_shifts = std::stoi(value());
            else if (arg == "--record") options.record = value();
            else {
                usage();
                throw Failure{"unknown option " + arg};
            }
        }
        if (options.sequential.empty() || (options.stils.empty() && options.jobs.empty())) {
            usage();
            throw Failure{"--cells and --stil or --jobs are required"};
        }
        if (options.window != "capture" && options.window != "always" && options.window != "delay")
            throw Failure{"--window is capture, always or delay"};
        auto ids = read_sequential(options.sequential);
        if (!options.record.empty() && !(record_file = std::fopen(options.record.c_str(), "w")))
            throw Failure{options.record + " cannot be written"};
        std::map<std::string, std::string> masks;
        for (auto& path : options.masks) read_masks(path, masks);
        if (!options.jobs.empty()) return run_jobs(options, ids, masks);

        long mismatches = 0;
        for (auto& path : options.stils) {
            auto start = std::chrono::steady_clock::now();
            const Stil& stil = stil_for(path);
            double parsed = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
            if (stil.pattern.empty()) {
                std::printf("EMPTY set %s: the Pattern block is empty, nothing applied\n", set_name(path).c_str());
                continue;
            }
            Result result;
            {
                Runner runner(options, stil, ids, masks, result);
                runner.run();
            }
            double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
            print_result(set_name(path), result);
            std::printf("set %s: %s mode, fault %d, seed %d, %.1f s (%.1f s reading)\n", set_name(path).c_str(),
                        options.mode == "serial" ? ("serial " + std::to_string(options.serial_count)).c_str() : options.mode.c_str(),
                        options.fault, options.seed, seconds, parsed);
            mismatches += result.mismatches;
        }
        if (record_file) std::fclose(record_file);
        std::printf("%s pattern simulation: %ld mismatches\n", mismatches ? "FAIL" : "PASS", mismatches);
        return mismatches ? 1 : 0;
    } catch (const Failure& failure) {
        std::printf("FAIL %s\n", failure.message.c_str());
        return 2;
    } catch (const StilError& error) {
        std::printf("FAIL STIL %s\n", error.message.c_str());
        return 2;
    } catch (const std::exception& error) {
        std::printf("FAIL %s\n", error.what());
        return 2;
    }
}
