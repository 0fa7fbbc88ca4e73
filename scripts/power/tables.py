"""Plain and RST tables of the power scripts"""

from pathlib import Path


def show(header, rows, out=None, title=""):
    """Print the table in columns, and write it as an RST list table when a file is given."""
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) if i == 0 else cell.rjust(width)
                        for i, (cell, width) in enumerate(zip(row, widths))).rstrip())
    if out:
        lines = [f".. list-table::{' ' + title if title else ''}", "   :header-rows: 1", ""]
        for row in [header] + rows:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {cell}".rstrip() for cell in row[1:]]
        Path(out).write_text("\n".join(lines) + "\n")
