// usage: vcd_windows FROM_PS:TO_PS... < DUMP > TABLE
// Reads a value-change dump once, to its end, and prints for each window and each dumped bit:
// window, bit name, time low, time high, time unknown and transitions between 0 and 1.
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <iostream>
#include <string>
#include <unordered_map>
#include <vector>

struct Bit {
  std::string name;
  char value = 'x';
  long long since = 0;
  long long high = 0;
  long long unknown = 0;
  long long toggles = 0;
};

struct Window {
  long long from;
  long long to;
};

int main(int argc, char **argv) {
  std::vector<Window> windows;
  for (int i = 1; i < argc; i++) {
    const char *colon = std::strchr(argv[i], ':');
    if (!colon) {
      std::fprintf(stderr, "vcd_windows: window %s is not FROM_PS:TO_PS\n", argv[i]);
      return 2;
    }
    windows.push_back({std::atoll(argv[i]), std::atoll(colon + 1)});
  }
  if (windows.empty()) {
    std::fprintf(stderr, "vcd_windows: no window\n");
    return 2;
  }
  std::ios::sync_with_stdio(false);

  // definitions: one entry a code, with the bits of a vector from its highest index down
  std::vector<Bit> bits;
  std::unordered_map<std::string, std::pair<int, int>> codes;
  std::string line;
  bool defined = false;
  while (std::getline(std::cin, line)) {
    if (line.rfind("$var", 0) == 0) {
      char type[64], code[64], name[4096], range[256] = "";
      int width = 0;
      if (std::sscanf(line.c_str(), "$var %63s %d %63s %4095s %255s", type, &width, code, name, range) < 4) {
        std::fprintf(stderr, "vcd_windows: can't read %s\n", line.c_str());
        return 1;
      }
      int first = bits.size();
      if (width == 1) {
        Bit bit;
        bit.name = name;
        if (range[0] == '[') bit.name += range;
        bits.push_back(bit);
      } else {
        int high = 0, low = 0;
        if (std::sscanf(range, "[%d:%d]", &high, &low) != 2) {
          std::fprintf(stderr, "vcd_windows: %s has no range\n", name);
          return 1;
        }
        int step = high >= low ? -1 : 1;
        for (int index = high; index != low + step; index += step) {
          Bit bit;
          bit.name = std::string(name) + "[" + std::to_string(index) + "]";
          bits.push_back(bit);
        }
      }
      codes[code] = {first, (int)bits.size() - first};
    } else if (line.rfind("$enddefinitions", 0) == 0) {
      defined = true;
      break;
    }
  }
  if (!defined) {
    std::fprintf(stderr, "vcd_windows: the dump has no definitions\n");
    return 1;
  }

  size_t current = 0;
  bool inside = false;
  long long time = 0;
  auto settle = [&](Bit &bit, long long at) {
    long long span = at - bit.since;
    if (bit.value == '1') bit.high += span;
    else if (bit.value != '0') bit.unknown += span;
    bit.since = at;
  };
  auto advance = [&](long long to) {
    while (current < windows.size()) {
      if (!inside && to >= windows[current].from) {
        for (Bit &bit : bits) {
          bit.since = windows[current].from;
          bit.high = bit.unknown = bit.toggles = 0;
        }
        inside = true;
      }
      if (inside && to >= windows[current].to) {
        for (Bit &bit : bits) {
          settle(bit, windows[current].to);
          std::printf("%zu %s %lld %lld %lld %lld\n", current, bit.name.c_str(),
                      windows[current].to - windows[current].from - bit.high - bit.unknown, bit.high, bit.unknown,
                      bit.toggles);
        }
        inside = false;
        current++;
        continue;
      }
      break;
    }
  };
  auto change = [&](Bit &bit, char value) {
    if (value == 'X' || value == 'Z') value += 'a' - 'A';
    if (bit.value == value) return;
    if (inside) {
      settle(bit, time);
      if ((bit.value == '0' || bit.value == '1') && (value == '0' || value == '1')) bit.toggles++;
    }
    bit.value = value;
  };

  while (std::getline(std::cin, line)) {
    if (line.empty()) continue;
    char head = line[0];
    if (head == '#') {
      time = std::atoll(line.c_str() + 1);
      if (current < windows.size()) advance(time);
    } else if (head == '0' || head == '1' || head == 'x' || head == 'z' || head == 'X' || head == 'Z') {
      auto found = codes.find(line.substr(1));
      if (found == codes.end()) {
        std::fprintf(stderr, "vcd_windows: unknown code in %s\n", line.c_str());
        return 1;
      }
      change(bits[found->second.first], head);
    } else if (head == 'b' || head == 'B') {
      size_t space = line.find(' ');
      auto found = codes.find(line.substr(space + 1));
      if (space == std::string::npos || found == codes.end()) {
        std::fprintf(stderr, "vcd_windows: unknown code in %s\n", line.c_str());
        return 1;
      }
      std::string digits = line.substr(1, space - 1);
      int width = found->second.second;
      char fill = digits[0] == '1' ? '0' : digits[0];
      if ((int)digits.size() < width) digits = std::string(width - digits.size(), fill) + digits;
      for (int index = 0; index < width; index++) change(bits[found->second.first + index], digits[digits.size() - width + index]);
    }
  }
  if (current < windows.size()) {
    std::fprintf(stderr, "vcd_windows: the dump ends at %lld ps, inside or before window %zu\n", time, current);
    return 1;
  }
  return 0;
}
