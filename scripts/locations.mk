# Locations of the installed tools and kits, where the environment does not give them

FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PDK_ROOT PYTHON_EXE

# Commands that make starts without a shell search only /bin and /usr/bin when PATH is unset.
PATH := $(or $(PATH),/usr/local/bin:/usr/bin:/bin)
export PATH
