// Engine command
#include <cstdio>
#include <cstring>

int main(int argc, char** argv) {
  if (argc < 2 || (std::strcmp(argv[1], "plan") != 0 && std::strcmp(argv[1], "check") != 0)) {
    std::fprintf(stderr, "usage: elster-eco-engine plan|check ...\n");
    return 2;
  }
  std::fprintf(stderr, "elster-eco-engine: %s is not built yet\n", argv[1]);
  return 1;
}
