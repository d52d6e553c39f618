# read by the make that Verilator runs in an object folder
LARGE_OBJS := $(patsubst %.cpp,%.o,$(shell find . -maxdepth 1 -name '*.cpp' -size +4M -printf '%f\n'))

ifneq ($(LARGE_OBJS),)
$(LARGE_OBJS): OPT_FAST = $(OPT_SLOW)
$(LARGE_OBJS): VK_PCH_I_FAST = $(VK_PCH_I_SLOW)
$(LARGE_OBJS): $(VK_PCH_H).slow.gch
endif
