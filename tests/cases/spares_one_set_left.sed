# Bad input of the spare check: the placed cells of every set but spare_00 taken out of the routed
# partition's DEF, which leaves cells farther than 15 um from a whole set on any layout of the core
/^ *- spare_\(0[1-9]\|[1-9][0-9]\)_[a-z0-9_]* [A-Za-z0-9_]*_ASAP7_75t_R /d
