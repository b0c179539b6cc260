/^    FrameCompleted(frame);$/a\
  for l: LinkId do\
    link[l].pending := false;\
    undefine link[l].first;\
    undefine link[l].bank;\
  end;
