# Placement region tables

# A row is a prefix, an inclusive tile rectangle and optionally a site kind,
# "ebr" for the block RAM sites alone or "logic" for every other site. Rows
# with one prefix form a union.
ROW_KINDS = ("ebr", "logic")


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) not in (5, 6) or (len(words) == 6 and words[5] not in ROW_KINDS):
                raise ValueError(f"{path}:{number}: expected a prefix, four numbers and optionally 'ebr' or 'logic'")
            try:
                x0, y0, x1, y1 = (int(word) for word in words[1:5])
            except ValueError:
                raise ValueError(f"{path}:{number}: expected a prefix, four numbers and optionally 'ebr' or 'logic'")
            if x0 > x1 or y0 > y1:
                raise ValueError(f"{path}:{number}: empty rectangle")
            rows.append((words[0], x0, y0, x1, y1, words[5] if len(words) == 6 else None))
    if not rows:
        raise ValueError(f"{path}: no regions")
    return rows


def takes(limit, kind):
    return limit is None or (limit == "ebr") == (kind == "DP16KD")


def covers(row, x, y, kind):
    prefix, x0, y0, x1, y1, limit = row
    return x0 <= x <= x1 and y0 <= y <= y1 and takes(limit, kind)


# A cell of a kind that no row of its region takes is placed freely
def holds(shape, kind):
    return any(takes(row[5], kind) for row in shape)


def describe(shape):
    return " + ".join(f"({r[1]},{r[2]})-({r[3]},{r[4]}){' ' + r[5] if r[5] else ''}" for r in shape)


def prefixes_of(rows):
    found = []
    for row in rows:
        if row[0] not in found:
            found.append(row[0])
    return found
