include $(dir $(lastword $(MAKEFILE_LIST)))../book/config.mk
