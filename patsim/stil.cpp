#include "stil.h"

#include <cctype>
#include <cstdlib>
#include <fstream>
#include <sstream>

namespace {

struct Token {
    enum Kind { WORD, STRING, QUOTE, PUNCT, END } kind;
    std::string text;
    int line;
};

class Lexer {
  public:
    Lexer(const std::string& text, const std::string& path) : text_(text), path_(path) {}

    [[noreturn]] void fail(const std::string& message) const {
        throw StilError{path_ + ":" + std::to_string(line_) + ": " + message};
    }

    Token next() {
        skip();
        Token token{Token::END, "", line_};
        if (pos_ >= text_.size()) return token;
        char c = text_[pos_];
        if (c == '"' || c == '\'') {
            size_t end = text_.find(c, pos_ + 1);
            if (end == std::string::npos) fail("unterminated string");
            token.kind = c == '"' ? Token::STRING : Token::QUOTE;
            token.text = text_.substr(pos_ + 1, end - pos_ - 1);
            for (char k : token.text) line_ += k == '\n';
            pos_ = end + 1;
            return token;
        }
        if (std::isalnum((unsigned char)c) || c == '_' || c == '.' || c == '-') {
            size_t end = pos_;
            while (end < text_.size() &&
                   (std::isalnum((unsigned char)text_[end]) || text_[end] == '_' || text_[end] == '.' ||
                    text_[end] == '[' || text_[end] == ']' || text_[end] == '-'))
                end++;
            token.kind = Token::WORD;
            token.text = text_.substr(pos_, end - pos_);
            pos_ = end;
            return token;
        }
        token.kind = Token::PUNCT;
        token.text = std::string(1, c);
        pos_++;
        return token;
    }

    Token peek() {
        size_t pos = pos_;
        int line = line_;
        Token token = next();
        pos_ = pos;
        line_ = line;
        return token;
    }

    Token expect(const std::string& text) {
        Token token = next();
        if (token.text != text || token.kind == Token::STRING) fail("expected '" + text + "', found '" + token.text + "'");
        return token;
    }

    // Raw text up to the next ';', used for vector data
    std::string raw_until_semicolon() {
        size_t end = text_.find(';', pos_);
        if (end == std::string::npos) fail("data without ';'");
        std::string raw = text_.substr(pos_, end - pos_);
        for (char k : raw) line_ += k == '\n';
        pos_ = end + 1;
        return raw;
    }

    // Skip a balanced block whose '{' was just read; annotation blocks {* *} included
    void skip_block() {
        int depth = 1;
        while (depth > 0) {
            Token token = next();
            if (token.kind == Token::END) fail("unterminated block");
            if (token.kind == Token::PUNCT && token.text == "{") depth++;
            if (token.kind == Token::PUNCT && token.text == "}") depth--;
        }
    }

    int line() const { return line_; }

  private:
    void skip() {
        while (pos_ < text_.size()) {
            char c = text_[pos_];
            if (c == '\n') {
                line_++;
                pos_++;
            } else if (std::isspace((unsigned char)c)) {
                pos_++;
            } else if (text_.compare(pos_, 2, "//") == 0) {
                while (pos_ < text_.size() && text_[pos_] != '\n') pos_++;
            } else if (text_.compare(pos_, 2, "/*") == 0) {
                size_t end = text_.find("*/", pos_ + 2);
                if (end == std::string::npos) fail("unterminated comment");
                for (size_t k = pos_; k < end; k++) line_ += text_[k] == '\n';
                pos_ = end + 2;
            } else if (text_.compare(pos_, 2, "{*") == 0) {
                size_t end = text_.find("*}", pos_ + 2);
                if (end == std::string::npos) fail("unterminated annotation");
                for (size_t k = pos_; k < end; k++) line_ += text_[k] == '\n';
                pos_ = end + 2;
            } else {
                break;
            }
        }
    }

    const std::string& text_;
    std::string path_;
    size_t pos_ = 0;
    int line_ = 1;
};

double parse_time(Lexer& lexer, const std::string& text) {
    char* end = nullptr;
    double value = std::strtod(text.c_str(), &end);
    std::string unit(end);
    while (!unit.empty() && std::isspace((unsigned char)unit.back())) unit.pop_back();
    while (!unit.empty() && std::isspace((unsigned char)unit.front())) unit.erase(0, 1);
    if (end == text.c_str()) lexer.fail("time '" + text + "' is not a number");
    if (unit == "ns" || unit.empty()) return value;
    if (unit == "ps") return value / 1000.0;
    if (unit == "us") return value * 1000.0;
    if (unit == "s") return value * 1e9;
    lexer.fail("time unit '" + unit + "'");
}

class Parser {
  public:
    Parser(const std::string& text, const std::string& path) : lexer_(text, path) { stil_ = std::make_shared<Stil>(); stil_->path = path; }

    std::shared_ptr<Stil> parse() {
        while (true) {
            Token token = lexer_.next();
            if (token.kind == Token::END) break;
            const std::string& word = token.text;
            if (word == "STIL") {
                lexer_.next();
                Token after = lexer_.next();
                if (after.text == "{") lexer_.skip_block();
                else if (after.text != ";") lexer_.fail("STIL statement");
            } else if (word == "Header" || word == "UserKeywords" || word == "PatternBurst" || word == "PatternExec" ||
                       word == "SignalGroups" || word == "Signals" || word == "Timing" || word == "Procedures" ||
                       word == "ScanStructures" || word == "Pattern" || word == "MacroDefs" || word == "Ann") {
                if (word == "Header" || word == "PatternBurst" || word == "PatternExec" || word == "UserKeywords") {
                    Token next = lexer_.next();
                    if (next.text != "{") {
                        next = lexer_.next();
                        if (next.text == ";") continue;
                    }
                    if (next.text != "{") lexer_.fail(word + " block");
                    lexer_.skip_block();
                } else if (word == "Ann") {
                    continue;
                } else if (word == "Signals") {
                    signals();
                } else if (word == "SignalGroups") {
                    signal_groups();
                } else if (word == "ScanStructures") {
                    scan_structures();
                } else if (word == "Timing") {
                    timing();
                } else if (word == "Procedures" || word == "MacroDefs") {
                    procedures();
                } else if (word == "Pattern") {
                    Token name = lexer_.next();
                    stil_->pattern_name = name.text;
                    lexer_.expect("{");
                    stil_->pattern = statements();
                }
            } else {
                lexer_.fail("unknown block '" + word + "'");
            }
        }
        if (stil_->signals.empty()) lexer_.fail("no Signals block");
        if (stil_->pattern_name.empty()) lexer_.fail("no Pattern block");

        return stil_;
    }

  private:
    std::string name_of(const Token& token) {
        if (token.kind != Token::STRING && token.kind != Token::WORD) lexer_.fail("expected a name, found '" + token.text + "'");
        return token.text;
    }

    void signals() {
        lexer_.expect("{");
        while (true) {
            Token token = lexer_.next();
            if (token.text == "}" && token.kind == Token::PUNCT) break;
            std::string name = name_of(token);
            std::string direction = lexer_.next().text;
            if (direction != "In" && direction != "Out" && direction != "InOut") lexer_.fail("signal direction " + direction);
            Token end = lexer_.next();
            if (end.text == "{") {
                lexer_.skip_block();
            } else if (end.text != ";") {
                lexer_.fail("signal " + name);
            }
            stil_->signal_index[name] = (int)stil_->signals.size();
            stil_->signals.push_back({name, direction != "Out"});
            stil_->groups[name] = {stil_->signal_index[name]};
        }
    }

    std::vector<int> signal_expression(const std::string& text) {
        std::vector<int> result;
        size_t pos = 0;
        while (pos < text.size()) {
            while (pos < text.size() && (std::isspace((unsigned char)text[pos]) || text[pos] == '+')) pos++;
            if (pos >= text.size()) break;
            std::string name;
            if (text[pos] == '"') {
                size_t end = text.find('"', pos + 1);
                if (end == std::string::npos) lexer_.fail("signal expression " + text);
                name = text.substr(pos + 1, end - pos - 1);
                pos = end + 1;
            } else {
                size_t end = pos;
                while (end < text.size() && !std::isspace((unsigned char)text[end]) && text[end] != '+') end++;
                name = text.substr(pos, end - pos);
                pos = end;
            }
            auto found = stil_->groups.find(name);
            if (found == stil_->groups.end()) lexer_.fail("unknown signal '" + name + "'");
            result.insert(result.end(), found->second.begin(), found->second.end());
        }
        return result;
    }

    std::vector<int> signal_reference(const Token& token) {
        if (token.kind == Token::QUOTE) return signal_expression(token.text);
        std::string name = name_of(token);
        auto found = stil_->groups.find(name);
        if (found == stil_->groups.end()) lexer_.fail("unknown signal '" + name + "'");
        return found->second;
    }

    void signal_groups() {
        Token token = lexer_.next();
        if (token.text != "{") {
            lexer_.fail("named SignalGroups blocks are not supported");
        }
        while (true) {
            token = lexer_.next();
            if (token.text == "}" && token.kind == Token::PUNCT) break;
            std::string name = name_of(token);
            lexer_.expect("=");
            Token value = lexer_.next();
            std::vector<int> members = signal_reference(value);
            Token end = lexer_.next();
            if (end.text == "{") {
                lexer_.skip_block();
            } else if (end.text != ";") {
                lexer_.fail("group " + name);
            }
            stil_->groups[name] = members;
        }
    }

    void scan_structures() {
        Token token = lexer_.next();
        if (token.text != "{") {
            lexer_.expect("{");
        }
        while (true) {
            token = lexer_.next();
            if (token.text == "}" && token.kind == Token::PUNCT) break;
            if (token.text != "ScanChain") lexer_.fail("expected ScanChain, found " + token.text);
            ScanChain chain;
            chain.name = name_of(lexer_.next());
            lexer_.expect("{");
            while (true) {
                Token key = lexer_.next();
                if (key.text == "}" && key.kind == Token::PUNCT) break;
                if (key.text == "ScanLength") {
                    chain.length = std::atoi(lexer_.next().text.c_str());
                    lexer_.expect(";");
                } else if (key.text == "ScanIn") {
                    chain.scan_in = name_of(lexer_.next());
                    lexer_.expect(";");
                } else if (key.text == "ScanOut") {
                    chain.scan_out = name_of(lexer_.next());
                    lexer_.expect(";");
                } else if (key.text == "ScanCells") {
                    bool invert = false;
                    while (true) {
                        Token cell = lexer_.next();
                        if (cell.text == ";" && cell.kind == Token::PUNCT) break;
                        if (cell.text == "!" && cell.kind == Token::PUNCT) {
                            invert = true;
                            continue;
                        }
                        chain.cells.push_back({name_of(cell), invert});
                        invert = false;
                    }
                    chain.invert_out = invert;
                } else if (key.text == "ScanMasterClock" || key.text == "ScanSlaveClock" || key.text == "ScanInversion") {
                    lexer_.raw_until_semicolon();
                } else {
                    lexer_.fail("ScanChain keyword " + key.text);
                }
            }
            if ((int)chain.cells.size() != chain.length)
                lexer_.fail("chain " + chain.name + " has " + std::to_string(chain.cells.size()) + " cells, ScanLength " +
                            std::to_string(chain.length));
            for (const std::string& port : {chain.scan_in, chain.scan_out})
                if (!stil_->signal_index.count(port)) lexer_.fail("chain " + chain.name + " port " + port + " is no signal");
            stil_->chains.push_back(chain);
        }
    }

    void waveforms(Table& table) {
        lexer_.expect("{");
        while (true) {
            Token token = lexer_.next();
            if (token.text == "}" && token.kind == Token::PUNCT) break;
            std::vector<int> members = signal_reference(token);
            lexer_.expect("{");
            while (true) {
                Token chars = lexer_.next();
                if (chars.text == "}" && chars.kind == Token::PUNCT) break;
                if (chars.kind != Token::WORD) lexer_.fail("waveform characters " + chars.text);
                std::string wfcs = chars.text;
                lexer_.expect("{");
                std::vector<std::vector<Event>> events(wfcs.size());
                while (true) {
                    Token time = lexer_.next();
                    if (time.text == "}" && time.kind == Token::PUNCT) break;
                    if (time.kind != Token::QUOTE) lexer_.fail("event time " + time.text);
                    double at = parse_time(lexer_, time.text);
                    std::string codes = lexer_.raw_until_semicolon();
                    std::vector<std::string> choices;
                    std::string current;
                    for (char c : codes) {
                        if (std::isspace((unsigned char)c)) continue;
                        if (c == '/') {
                            choices.push_back(current);
                            current.clear();
                        } else {
                            current += c;
                        }
                    }
                    choices.push_back(current);
                    for (size_t k = 0; k < wfcs.size(); k++) {
                        const std::string& code = choices.size() == 1 ? choices[0] : (k < choices.size() ? choices[k] : "");
                        if (code.size() != 1 || std::string("DUNZPLHXTlhxt").find(code[0]) == std::string::npos)
                            lexer_.fail("event '" + codes + "'");
                        events[k].push_back({at, (char)std::toupper(code[0])});
                    }
                }
                for (int signal : members)
                    for (size_t k = 0; k < wfcs.size(); k++) table.waves[signal][wfcs[k]] = events[k];
            }
        }
    }

    void timing() {
        Token token = lexer_.next();
        if (token.text != "{") lexer_.expect("{");
        while (true) {
            token = lexer_.next();
            if (token.text == "}" && token.kind == Token::PUNCT) break;
            if (token.text != "WaveformTable") lexer_.fail("expected WaveformTable, found " + token.text);
            Table table;
            table.name = name_of(lexer_.next());
            lexer_.expect("{");
            while (true) {
                Token key = lexer_.next();
                if (key.text == "}" && key.kind == Token::PUNCT) break;
                if (key.text == "Period") {
                    Token value = lexer_.next();
                    table.period = parse_time(lexer_, value.text);
                    lexer_.expect(";");
                } else if (key.text == "Waveforms") {
                    waveforms(table);
                } else {
                    lexer_.fail("WaveformTable keyword " + key.text);
                }
            }
            stil_->tables[table.name] = table;
        }
    }

    void procedures() {
        lexer_.expect("{");
        while (true) {
            Token token = lexer_.next();
            if (token.text == "}" && token.kind == Token::PUNCT) break;
            std::string name = name_of(token);
            lexer_.expect("{");
            stil_->procedures[name] = statements();
        }
    }

    std::vector<Assignment> assignments() {
        std::vector<Assignment> result;
        lexer_.expect("{");
        while (true) {
            Token token = lexer_.next();
            if (token.text == "}" && token.kind == Token::PUNCT) break;
            Assignment assignment;
            assignment.name = token.text;
            assignment.signals = signal_reference(token);
            lexer_.expect("=");
            assignment.data = expand_data(lexer_.raw_until_semicolon(), stil_->path + ":" + std::to_string(lexer_.line()));
            result.push_back(assignment);
        }
        return result;
    }

    // Statements up to the closing brace of the current block
    std::vector<Statement> statements() {
        std::vector<Statement> result;
        std::string label;
        while (true) {
            Token token = lexer_.next();
            if (token.kind == Token::END) lexer_.fail("unexpected end of file");
            if (token.text == "}" && token.kind == Token::PUNCT) break;
            if ((token.kind == Token::STRING || token.kind == Token::WORD) && lexer_.peek().text == ":") {
                lexer_.next();
                label = token.text;
                continue;
            }
            Statement statement;
            statement.line = lexer_.line();
            statement.label = label;
            label.clear();
            const std::string& word = token.text;
            if (word == "W" || word == "WaveformTable") {
                statement.kind = Statement::W;
                statement.name = name_of(lexer_.next());
                if (!stil_->tables.count(statement.name)) lexer_.fail("unknown WaveformTable " + statement.name);
                lexer_.expect(";");
            } else if (word == "V" || word == "Vector") {
                statement.kind = Statement::V;
                statement.assignments = assignments();
            } else if (word == "C" || word == "Condition") {
                statement.kind = Statement::C;
                statement.assignments = assignments();
            } else if (word == "Call" || word == "Macro") {
                statement.kind = Statement::CALL;
                statement.name = name_of(lexer_.next());
                Token next = lexer_.peek();
                if (next.text == "{") {
                    statement.assignments = assignments();
                } else {
                    lexer_.expect(";");
                }
            } else if (word == "Shift") {
                statement.kind = Statement::SHIFT;
                lexer_.expect("{");
                statement.body = statements();
            } else if (word == "Loop") {
                statement.kind = Statement::LOOP;
                statement.count = std::atol(lexer_.next().text.c_str());
                lexer_.expect("{");
                statement.body = statements();
            } else if (word == "Stop") {
                statement.kind = Statement::STOP;
                lexer_.expect(";");
            } else if (word == "Ann") {
                continue;
            } else {
                lexer_.fail("unsupported statement '" + word + "'");
            }
            result.push_back(statement);
        }
        return result;
    }

    Lexer lexer_;
    std::shared_ptr<Stil> stil_;
};

}  // namespace

std::string expand_data(const std::string& raw, const std::string& where) {
    std::string result;
    size_t pos = 0;
    while (pos < raw.size()) {
        char c = raw[pos];
        if (std::isspace((unsigned char)c)) {
            pos++;
        } else if (c == '\\') {
            if (pos + 1 >= raw.size() || raw[pos + 1] != 'r') throw StilError{where + ": escape in data"};
            pos += 2;
            size_t start = pos;
            while (pos < raw.size() && std::isdigit((unsigned char)raw[pos])) pos++;
            if (start == pos) throw StilError{where + ": repeat without count"};
            long count = std::atol(raw.substr(start, pos - start).c_str());
            while (pos < raw.size() && std::isspace((unsigned char)raw[pos])) pos++;
            size_t end = pos;
            while (end < raw.size() && !std::isspace((unsigned char)raw[end]) && raw[end] != '\\') end++;
            std::string unit = raw.substr(pos, end - pos);
            if (unit.empty()) throw StilError{where + ": repeat without data"};
            for (long k = 0; k < count; k++) result += unit;
            pos = end;
        } else {
            result += c;
            pos++;
        }
    }
    return result;
}

std::shared_ptr<Stil> read_stil(const std::string& path) {
    std::ifstream file(path);
    if (!file) throw StilError{path + ": cannot be read"};
    std::stringstream buffer;
    buffer << file.rdbuf();
    std::string text = buffer.str();
    Parser parser(text, path);
    return parser.parse();
}
