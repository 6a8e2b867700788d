# ----------------------------------------------------------------------------
# tables.py : plain text tables for the command line
# ----------------------------------------------------------------------------


def table(headers, rows, title=None):
    rows = [["" if cell is None else str(cell) for cell in row] for row in rows]
    widths = [len(h) for h in headers]
    for row in rows:
        for i, cell in enumerate(row):
            widths[i] = max(widths[i], len(cell))
    lines = []
    if title:
        lines.append(title)
    lines.append("  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip())
    lines.append("  ".join("-" * w for w in widths))
    for row in rows:
        lines.append("  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip())
    return "\n".join(lines)


def pairs(items, title=None):
    return table(["item", "value"], [[k, v] for k, v in items], title)


def hex32(value):
    return "0x%08X" % value
