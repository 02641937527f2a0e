"""Headings, paragraphs and simple tables for the generated documents."""

import textwrap


def heading(text, mark, over=False):
    rule = mark * len(text)
    return f"{rule}\n{text}\n{rule}\n\n" if over else f"{text}\n{rule}\n\n"


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), 76) + "\n\n"


def table(caption, header, rows):
    cells = [[str(cell) for cell in header]] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(row):
        return ("   " + " ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()

    lines = [f".. table:: {caption}", "", rule, line(cells[0]), rule]
    lines += [line(row) for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines) + "\n\n"


def literal(lines):
    return "::\n\n" + "".join(f"   {text}\n" for text in lines) + "\n"
