include tools/tools.mk
include $(wildcard flow/*.mk)
