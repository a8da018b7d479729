# 1.2 GHz grade: hand-off views
