# intrados_tbs

include $(wildcard tools/*.mk mk/*.mk)
