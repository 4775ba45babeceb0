#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <unordered_map>
#include <vector>

namespace {

enum State { LOW, HIGH, UNKNOWN, FLOAT };

struct Bit {
  std::string name;
  uint8_t value = UNKNOWN;
  int64_t busyMark = 0;
  int64_t idleMark = 0;
  int64_t time[2][4] = {{0, 0, 0, 0}, {0, 0, 0, 0}};
  int64_t toggles[2] = {0, 0};
  int64_t outside = 0;
  int64_t window = 0;
};

struct Var {
  std::vector<int> bits;  // most significant first, as the dump writes values
};

[[noreturn]] void fail(const std::string &message) {
  std::cerr << "vcd_cycles: " << message << "\n";
  std::exit(1);
}

uint8_t state_of(char c) {
  switch (c) {
    case '0': return LOW;
    case '1': return HIGH;
    case 'z': case 'Z': return FLOAT;
    default: return UNKNOWN;
  }
}

struct Splitter {
  std::vector<Bit> bits;
  std::unordered_map<std::string, Var> vars;
  std::unordered_map<std::string, int> byName;

  int clock = -1;
  std::vector<int> flags;
  std::vector<int> also;
  int64_t windowFrom = -1, windowTo = -1;
  std::vector<std::pair<int64_t, unsigned>> given;
  bool useGiven = false;
  unsigned flagMask = 0;
  int64_t ownMasksDiffer = 0;

  int64_t from = 0, to = 0;
  // cycle state: 0 before the first edge, 1 inside, 2 after the closing edge
  int phase = 0;
  bool busy = false;
  int64_t cycleStart = 0;
  int64_t busyBefore = 0, idleBefore = 0;
  std::vector<std::pair<int64_t, unsigned>> cycles;
  int64_t firstEdge = -1, closeEdge = -1;
  int64_t offset = 0;
  bool pending = false, pendingClose = false;
  int64_t pendingTime = 0;
  unsigned pendingMask = 0;

  int64_t busy_until(int64_t t) const {
    if (phase == 1 && busy) return busyBefore + (t - cycleStart);
    return busyBefore;
  }
  int64_t idle_until(int64_t t) const {
    if (phase == 1 && !busy) return idleBefore + (t - cycleStart);
    return idleBefore;
  }

  void settle(Bit &bit, int64_t t) {
    int64_t busyNow = busy_until(t), idleNow = idle_until(t);
    bit.time[0][bit.value] += busyNow - bit.busyMark;
    bit.time[1][bit.value] += idleNow - bit.idleMark;
    bit.busyMark = busyNow;
    bit.idleMark = idleNow;
  }

  void change(int index, uint8_t value, int64_t t) {
    Bit &bit = bits[index];
    if (bit.value == value) return;
    settle(bit, t);
    if ((bit.value == LOW && value == HIGH) || (bit.value == HIGH && value == LOW)) {
      if (phase == 1) bit.toggles[busy ? 0 : 1]++;
      else bit.outside++;
      if (t > windowFrom && t <= windowTo) bit.window++;
    }
    bit.value = value;
  }

  // A cycle runs from a rising clock edge to the next, and the changes at an edge belong to the cycle
  // that it opens. Only edges after --from up to --to open a cycle, so the last one ends at the first
  // edge after --to. With --offset, each cycle starts that long after its edge, and its flags are
  // still those at the edge.
  void edge(int64_t t) {
    if (t <= from || phase == 2 || closeEdge >= 0) return;
    if (pending) fail("a clock edge at " + std::to_string(t) + " before the last one's cycle began");
    if (t > to) {
      if (phase == 0 && !pending) fail("no clock edge inside the window");
      closeEdge = t;
      pending = true;
      pendingTime = t + offset;
      pendingClose = true;
      return;
    }
    unsigned mask = 0;
    for (size_t i = 0; i < flags.size(); i++) {
      if (bits[flags[i]].value == HIGH) mask |= 1u << i;
    }
    for (size_t i = 0; i < also.size(); i++) {
      if (bits[also[i]].value == HIGH) mask |= 1u << (flags.size() + i);
    }
    if (useGiven) {
      if (cycles.size() >= given.size()) fail("more cycles in the dump than in the flag file");
      if (std::llabs(given[cycles.size()].first - t) > 2)
        fail("cycle " + std::to_string(cycles.size()) + " starts at " + std::to_string(t) +
             ", the flag file's at " + std::to_string(given[cycles.size()].first));
      if (given[cycles.size()].second != mask) ownMasksDiffer++;
      mask = given[cycles.size()].second;
    }
    if (firstEdge < 0) firstEdge = t;
    cycles.emplace_back(t, mask);
    pending = true;
    pendingTime = t + offset;
    pendingClose = false;
    pendingMask = mask;
  }

  void start_pending(int64_t now) {
    if (!pending || pendingTime > now) return;
    int64_t t = pendingTime;
    busyBefore = busy_until(t);
    idleBefore = idle_until(t);
    pending = false;
    if (pendingClose) {
      phase = 2;
      return;
    }
    phase = 1;
    busy = (pendingMask & flagMask) != 0;
    cycleStart = t;
  }
};

std::vector<std::string> words(const std::string &line) {
  std::vector<std::string> result;
  std::istringstream stream(line);
  std::string word;
  while (stream >> word) result.push_back(word);
  return result;
}

}  // namespace

int main(int argc, char **argv) {
  Splitter split;
  std::string scope, clockName, outPath, cyclesPath, flagsPath;
  std::vector<std::string> flagNames, alsoNames;
  bool cells = false;
  for (int i = 1; i < argc; i++) {
    std::string option = argv[i];
    if (i + 1 >= argc) fail("no value for " + option);
    std::string value = argv[++i];
    if (option == "--window") {
      if (i + 1 >= argc) fail("--window needs two times");
      split.windowFrom = std::stoll(value);
      split.windowTo = std::stoll(argv[++i]);
      continue;
    }
    if (option == "--scope") scope = value;
    else if (option == "--clock") clockName = value;
    else if (option == "--flag") flagNames.push_back(value);
    else if (option == "--also") alsoNames.push_back(value);
    else if (option == "--offset") split.offset = std::stoll(value);
    else if (option == "--from") split.from = std::stoll(value);
    else if (option == "--to") split.to = std::stoll(value);
    else if (option == "--out") outPath = value;
    else if (option == "--cycles") cyclesPath = value;
    else if (option == "--flags") flagsPath = value;
    else if (option == "--cells") cells = value == "1";
    else fail("unknown option " + option);
  }
  if (scope.empty() || clockName.empty() || outPath.empty() || cyclesPath.empty() || split.to <= split.from)
    fail("usage: vcd_cycles --scope A.B [--cells 1] --clock NET --flag NET... [--also NET...] --from T --to T "
         "[--flags FILE] [--offset T] [--window T T] --out FILE --cycles FILE < DUMP");
  if (flagNames.empty()) fail("no --flag net");
  if (flagNames.size() + alsoNames.size() > 32) fail("at most 32 flag and other nets");
  split.flagMask = (1u << flagNames.size()) - 1;

  if (!flagsPath.empty()) {
    std::ifstream handle(flagsPath);
    if (!handle) fail("cannot read " + flagsPath);
    int64_t t;
    unsigned mask;
    while (handle >> t >> mask) split.given.emplace_back(t, mask);
    if (split.given.empty()) fail("no cycles in " + flagsPath);
    split.useGiven = true;
  }

  std::vector<std::string> scopePath;
  for (size_t start = 0, dot; start <= scope.size(); start = dot + 1) {
    dot = scope.find('.', start);
    if (dot == std::string::npos) dot = scope.size();
    scopePath.push_back(scope.substr(start, dot - start));
  }

  // header: the scope's own variables and, with --cells 1, those of the cells one level below, bit by bit
  std::ios::sync_with_stdio(false);
  std::string line, timescale;
  std::vector<std::string> path;
  std::string text;
  bool inTimescale = false;
  while (std::getline(std::cin, line)) {
    std::vector<std::string> tokens = words(line);
    if (tokens.empty()) continue;
    if (inTimescale) {
      for (const auto &token : tokens) {
        if (token == "$end") inTimescale = false;
        else timescale += token;
      }
      continue;
    }
    if (tokens[0] == "$timescale") {
      for (size_t i = 1; i < tokens.size(); i++) {
        if (tokens[i] == "$end") break;
        timescale += tokens[i];
      }
      inTimescale = line.find("$end") == std::string::npos;
    } else if (tokens[0] == "$scope" && tokens.size() >= 3) {
      path.push_back(tokens[2]);
    } else if (tokens[0] == "$upscope") {
      if (path.empty()) fail("unbalanced $upscope");
      path.pop_back();
    } else if (tokens[0] == "$var" && tokens.size() >= 5) {
      bool own = path == scopePath;
      bool child = cells && path.size() == scopePath.size() + 1 &&
                   std::equal(scopePath.begin(), scopePath.end(), path.begin());
      if (!own && !child) continue;
      int width = std::atoi(tokens[2].c_str());
      std::string code = tokens[3], name = tokens[4];
      if (!name.empty() && name[0] == '\\') name.erase(0, 1);
      if (child) name = (path.back()[0] == '\\' ? path.back().substr(1) : path.back()) + "/" + name;
      int msb = width - 1, lsb = 0;
      bool ranged = false;
      if (tokens.size() >= 6 && tokens[5] != "$end") {
        if (std::sscanf(tokens[5].c_str(), "[%d:%d]", &msb, &lsb) == 2) ranged = true;
        else if (std::sscanf(tokens[5].c_str(), "[%d]", &msb) == 1) { lsb = msb; ranged = true; }
        else fail("unparsed range in: " + line);
      }
      if (std::abs(msb - lsb) + 1 != width) fail("width and range disagree in: " + line);
      Var &var = split.vars[code];
      bool fresh = var.bits.empty();
      for (int k = 0; k < width; k++) {
        int index_bit = msb >= lsb ? msb - k : msb + k;
        std::string bitName = ranged ? name + "[" + std::to_string(index_bit) + "]" : name;
        if (split.byName.count(bitName)) continue;
        int index;
        if (fresh) {
          index = (int)split.bits.size();
          split.bits.emplace_back();
          split.bits.back().name = bitName;
          var.bits.push_back(index);
        } else {
          // an alias of a variable already read: the same bits under another name
          if ((int)var.bits.size() != width) fail("alias of another width: " + line);
          index = -2 - var.bits[k];
        }
        split.byName[bitName] = index;
      }
    } else if (tokens[0] == "$enddefinitions") {
      break;
    }
  }
  if (split.vars.empty()) fail("no variables in scope " + scope);

  auto find = [&](const std::string &name) {
    auto found = split.byName.find(name);
    if (found == split.byName.end()) fail("no net " + name + " in scope " + scope);
    return found->second >= 0 ? found->second : -2 - found->second;
  };
  split.clock = find(clockName);
  for (const auto &name : flagNames) split.flags.push_back(find(name));
  for (const auto &name : alsoNames) split.also.push_back(find(name));

  // changes, one time step at a time
  std::vector<std::pair<int, uint8_t>> step;
  int64_t now = -1;
  bool initial = true;
  int64_t steps = 0;
  auto apply = [&]() {
    if (now < 0) return;
    if (initial) {
      for (auto &[index, value] : step) split.bits[index].value = value;
      initial = false;
    } else {
      Bit &clock = split.bits[split.clock];
      split.start_pending(now);
      for (auto &[index, value] : step) {
        if (index == split.clock && clock.value == LOW && value == HIGH) {
          split.edge(now);
          break;
        }
      }
      split.start_pending(now);
      for (auto &[index, value] : step) split.change(index, value, now);
    }
    step.clear();
    steps++;
  };
  auto record = [&](const std::string &code, const char *value, size_t length) {
    auto found = split.vars.find(code);
    if (found == split.vars.end()) return;
    const std::vector<int> &targets = found->second.bits;
    size_t width = targets.size();
    char pad = length && (value[0] == 'x' || value[0] == 'X' || value[0] == 'z' || value[0] == 'Z') ? value[0] : '0';
    if (length > width) fail("value wider than its variable " + code);
    for (size_t k = 0; k < width; k++) {
      char c = k < width - length ? pad : value[k - (width - length)];
      step.emplace_back(targets[k], state_of(c));
    }
  };

  while (std::getline(std::cin, line)) {
    if (line.empty()) continue;
    char first = line[0];
    if (first == '#') {
      apply();
      int64_t t = std::stoll(line.substr(1));
      if (t < now) fail("time runs back at " + line);
      now = t;
    } else if (first == '0' || first == '1' || first == 'x' || first == 'X' || first == 'z' || first == 'Z') {
      size_t end = line.find_last_not_of(" \r");
      record(line.substr(1, end), &first, 1);
    } else if (first == 'b' || first == 'B') {
      size_t space = line.find(' ');
      if (space == std::string::npos) fail("unparsed line: " + line);
      size_t end = line.find_last_not_of(" \r");
      record(line.substr(space + 1, end - space), line.c_str() + 1, space - 1);
    } else if (first == 'r' || first == 'R' || first == 's' || first == 'S') {
      continue;
    } else if (first == '$') {
      if (line.rfind("$dumpoff", 0) == 0) fail("the dump was switched off inside the run");
    } else {
      fail("unparsed line: " + line);
    }
  }
  apply();
  if (split.phase != 2) fail("the dump ends before the last cycle of the window does");
  if (split.useGiven && split.cycles.size() != split.given.size())
    fail("the dump holds " + std::to_string(split.cycles.size()) + " cycles, the flag file " +
         std::to_string(split.given.size()));
  for (auto &bit : split.bits) split.settle(bit, split.closeEdge + split.offset);

  std::ofstream cycles(cyclesPath);
  for (auto &[t, mask] : split.cycles) cycles << t << "\t" << mask << "\n";

  int64_t busyCycles = 0;
  for (auto &cycle : split.cycles) busyCycles += (cycle.second & split.flagMask) != 0;
  std::ofstream out(outPath);
  out << "timescale\t" << timescale << "\n";
  out << "first_edge\t" << split.firstEdge << "\n";
  out << "close_edge\t" << split.closeEdge << "\n";
  out << "offset\t" << split.offset << "\n";
  out << "cycles\t" << split.cycles.size() << "\n";
  out << "busy_cycles\t" << busyCycles << "\n";
  out << "busy_time\t" << split.busyBefore << "\n";
  out << "idle_time\t" << split.idleBefore << "\n";
  out << "time_steps\t" << steps << "\n";
  if (split.useGiven) out << "own_masks_differ\t" << split.ownMasksDiffer << "\n";
  for (auto &[name, index] : split.byName) {
    const Bit &bit = split.bits[index >= 0 ? index : -2 - index];
    out << "net\t" << name;
    for (int c = 0; c < 2; c++) {
      out << "\t" << bit.time[c][LOW] << "\t" << bit.time[c][HIGH] << "\t" << bit.time[c][UNKNOWN] << "\t"
          << bit.time[c][FLOAT] << "\t" << bit.toggles[c];
    }
    out << "\t" << bit.outside << "\t" << bit.window << "\n";
  }
  return 0;
}
