# loads each port's view index with its two top bits set, so that every read passes the last path
s/view_index <= view_path;/view_index <= view_path | 6'd48;/
