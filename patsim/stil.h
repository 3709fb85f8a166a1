#pragma once
#include <map>
#include <memory>
#include <string>
#include <vector>

// STIL READER
struct StilError {
    std::string message;
};

struct Event {
    double time;   // ns
    char code;     // D U N Z P, or L H X T
};

struct Signal {
    std::string name;
    bool input;
};

struct ScanCell {
    std::string name;
    bool invert;   // state is the inverse of the cell before (or of scan_in)
};

struct ScanChain {
    std::string name;
    int length = 0;
    std::string scan_in, scan_out;
    std::vector<ScanCell> cells;
    bool invert_out = false;
};

struct Table {
    std::string name;
    double period = 0;
    // signal index -> waveform character -> events
    std::map<int, std::map<char, std::vector<Event>>> waves;
};

struct Assignment {
    std::string name;              // signal or group as written
    std::vector<int> signals;
    std::string data;
};

struct Statement {
    enum Kind { W, V, C, CALL, SHIFT, LOOP, STOP } kind;
    std::string name;                  // table or procedure
    std::string label;
    std::vector<Assignment> assignments;
    std::vector<Statement> body;       // Shift, Loop
    long count = 1;                    // Loop
    int line = 0;
};

struct Stil {
    std::string path;
    std::vector<Signal> signals;
    std::map<std::string, int> signal_index;
    std::map<std::string, std::vector<int>> groups;
    std::vector<ScanChain> chains;
    std::map<std::string, Table> tables;
    std::map<std::string, std::vector<Statement>> procedures;
    std::string pattern_name;
    std::vector<Statement> pattern;
};

std::shared_ptr<Stil> read_stil(const std::string& path);
std::string expand_data(const std::string& raw, const std::string& where);
